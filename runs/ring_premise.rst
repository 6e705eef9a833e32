..
   ==========================================================================
   ring_premise.rst : ring-unit proof and bound checks, with their runs
   ==========================================================================

=======================================
Clear transfer premise on the ring unit
=======================================

1. Property
===========

Interface section 8 argues that the rule "the first clear transfer after
rst_n applies nothing" cannot be seen at the ports, because that transfer
is taken with the first configuration transfer, before any flag event can
exist. The planted fault first_transfer_applies removes the rule and
passes every testbench run. The premise of the argument is proved here on
the ring unit (rcmp_ring with the two reset synchronisers, as patched for
release 1.3), by SymbiYosys with ``make eco2-proof``.

The two assertions, checked in every step once the synchronised rst has
been high at a clk edge, are given in the following table.

=====  ==================================================================
Name   Assertion
=====  ==================================================================
P1     ``cfg_received`` implies ``clear_armed`` or ``clear_taken``, so the
       first clear transfer after rst is taken no later than the first
       configuration transfer
P2     a registered flag event (``page_error`` or ``discard_event`` in
       rcmp_status) implies ``clear_armed``, so no event is counted
       before the first clear transfer
=====  ==================================================================

P2 means that both counts of each flag still hold their reset values of
zero when the first clear transfer is taken. The acknowledged count then
changes only to a count C that lies between zero and zero, so that
transfer can change nothing with or without the rule.

The model and its assumptions are listed in the following table.

================================  =====================================================
Item                              Model
================================  =====================================================
clocks                            clk and ring_clk free, at any ratio (multiclock on)
pin resets                        rst_n and ring_rst_n change in any step, between clock
                                  edges too, and enter the design's own synchronisers
power-up                          every flop of the design at an arbitrary value, both
                                  pin resets low
reset length                      each pin reset spans at least three rising edges of
                                  clk and three of ring_clk
flag events                       no ev_page_error or ev_discard while cfg_received is
                                  low, once rst has been high at a clk edge
ring inputs and the other events  free
================================  =====================================================

The interface's minimum lengths (64 clk cycles for rst_n, 16 ring_clk
cycles for ring_rst_n) hold at least eight edges of the other clock at
1.5 GHz and 200 MHz, so every reset that the interface allows with both
clocks running meets the reset-length assumption.

2. Results
==========

``make eco2-proof`` copies the sources of build/eco2/src/rtl (or of
``ECO2_PROOF_SRC``) and runs two tasks. The task prove closes P1 and P2
unbounded with abc pdr. The task cover (smtbmc with Yices, depth 40)
reaches the first clear transfer after rst, ``cfg_received`` before
``clear_armed`` and a counted flag event, so the assumptions leave those
cases reachable. The target fails unless both tasks end in PASS.

The runs on the release 1.3 sources and on broken variants are listed in
the following table. Each variant was proved in a copy of the sources.

=======================================================  ===========  ========  ========
Sources                                                  Result       Step      Time
=======================================================  ===========  ========  ========
release 1.3                                              PASS         -         3.8 s
release 1.3, task cover                                  all reached  16 to 20  1.3 s
planted fault first_transfer_applies                     PASS         -         1.6 s
planted fault clear_mirror_waits_for_commit              FAIL P1      32        1.4 s
release 1.3, resets of two edges of each clock           FAIL P1      13        1.1 s
clear mirror request cleared before the acknowledge      FAIL P1      22        1.1 s
clear mirror request set by ring_rst                     FAIL P2      45        1.8 s
=======================================================  ===========  ========  ========

The fault first_transfer_applies changes only what the first clear
transfer applies, so the premise holds and the proof passes, which is the
point of the proof: with P1 and P2 that transfer finds both counts at zero
and the fault has no effect. The fault clear_mirror_waits_for_commit
breaks the premise. Its counterexample takes the configuration transfer
while the clear mirror is held until a COMMIT, and P1 fails. It is
repeated by::

   mkdir -p build/eco2/premise_fault
   cp -r build/eco2/src/rtl build/eco2/premise_fault/
   patch -p1 -d build/eco2/premise_fault < eco/faults/clear_mirror_waits_for_commit.patch
   make eco2-proof ECO2_PROOF_SRC=$PWD/build/eco2/premise_fault

With resets of two edges of each clock, a sender can keep its power-up
state through rst, and the two mirrors then leave the reset out of step.

3. Bench checks
===============

Two bound checkers join the testbench in ``make eco2-ring-checks``, which
builds the bench with them and runs the twelve runs of the sign-off run
list. The sign-off bench reaches no signal inside the design, and its
design check rejects a bind into rcmp_ring or rcmp_mirror, so the checkers
are not in the sign-off bench list. Their checks are listed in the
following table.

===========================  ============================================================
Checker                      Check
===========================  ============================================================
rcmp_ring_checks             no ev_page_error or ev_discard at the ring unit while
                             cfg_received is low, after the first rst (the proof's
                             assumption)
rcmp_mirror_checks, sender   no request in the cycle after a sender reset; request
                             withdrawn only after the synchronised acknowledge; held data
                             unchanged while request or the synchronised acknowledge is
                             high (interface sections 3.3 and 4.4)
rcmp_mirror_checks,          acknowledge raised only on a synchronised request and
receiver                     dropped only when it is low
===========================  ============================================================

All twelve runs pass with the checks. Each check was seen to fail on a
planted change, built and run as ``make eco2-ring-checks`` does. Each
change to the mirror was made in a copy of rcmp_mirror that u_clear_mirror
alone instantiates, with the same bind. The results are listed in the
following table.

=============================================================  =============  ====================================================
Planted change                                                 Runs failing   Message
=============================================================  =============  ====================================================
ring unit's ev_discard input ORed with ``~cfg_received`` in    12 of 12       flag event (page error 0, discard 1) before the
rcmp.sv                                                                       first configuration transfer
clear mirror request cleared before the acknowledge            12 of 12       u_clear_mirror withdraws its request before the
                                                                              acknowledge is seen
clear mirror request set by ring_rst                           12 of 12       u_clear_mirror offers a transfer during its sender
                                                                              reset
clear mirror held data also loaded while request is high       12 of 12       u_clear_mirror changes its held data during a
                                                                              transfer
clear mirror acknowledge cleared one cycle after it rises      12 of 12       u_clear_mirror drops its acknowledge while the
                                                                              request is high
clear mirror capture without the synchronised request          12 of 12       u_clear_mirror acknowledges without a request
=============================================================  =============  ====================================================

4. Surviving mutant
===================

The mutant that the sign-off's mutants check leaves alive in release 1.2
and in release 1.3 is number 107, at rcmp_mirror.sv line 49 of
u_clear_mirror. The value that request holds while no acknowledge is seen
is inverted, and ring_rst still clears request. So a request falls one
ring_clk cycle after it rises, whether or not the acknowledge has come,
and the sender starts again with freshly loaded data as soon as its
synchronised acknowledge is low. The clear mirror then takes transfers
more often than the configuration mirror and out of step with it, each of
whole held data, and the main domain sees the same sequence of write
numbers and counts sooner.

The mutant is killed by the sender check of rcmp_mirror_checks and by P1
(table of section 2). At the ports it only makes a clear cross sooner,
which the interface allows, because it bounds the time to a clear from
above only. It does break the statement of interface section 4.6 that a
transfer of the clear mirror takes at least six ring_clk cycles, but that
figure only bounds the writes that fall between two transfers, and shorter
transfers lower that number. The first clear transfer after rst_n may come
after the first configuration transfer, but only by about two ring_clk
cycles, because during rst the clear request rises every other ring_clk
cycle. That is long before a page of 64 lines can close with an error, and
the transfer applies nothing. No port check written from the interface
kills it. The sign-off's mutants check runs a flat mutated netlist in
which the bound checkers have no instance, so it still counts the mutant
as a survivor. Its run on the release 1.3 sources with the checkers in tb/
(211 s) caught 49 of 50 mutants and passed with number 107 as the only
survivor. The mutant described in release 1.2's record (request set by
ring_rst) is another one, which the sign-off did not draw, and the sender
check and P2 kill it too.

5. Not covered
==============

* The interface lets ring_clk stand still during rst_n while ring_rst_n is
  low too. With ring_clk stopped until after rst_n ends, the main domain
  can take a configuration transfer from the ring side's power-up state,
  before ring_rst has acted and before any clear transfer, and
  ingest_ready can then rise while ring_rst_n is still low. The proof
  excludes this case by its reset-length assumption, and no testbench run
  stops ring_clk.
* P1 and P2 are proved on the ring unit. That no flag event comes before
  the first configuration is only asserted in the bench, not proved for
  the whole design.
