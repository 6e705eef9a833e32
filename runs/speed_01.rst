..
   ==========================================================================
   speed_01.rst : release 1.3's layout timed at 625 ps
   ==========================================================================

==========================================================
Run speed_01: release 1.3's routed layout at 625 ps
==========================================================

1. Run
======

Release 1.3's routed database (build/eco2, as ``make eco2-final`` builds
it) was timed against the 1.6 GHz grade's constraints with the layout
unchanged: clk at 625 ps, ingest budgets of 281 ps, egress budgets of
406 ps and descriptor outputs at 253 ps (speed/40_sdc.patch). The
classes come from ``make speed-classes-eco2`` (speed/timing_classes.tcl,
the flow's extracted SPEF, SS for setup and FF for hold). Power, static
drop and slack come from sign-off's power, ir and slack checks run on the
same layout with the grade's configuration (files pointed at build/eco2,
an uncommitted copy of signoff/rcmp_1600.toml), with the macro powers
scaled to 1.6, 4.27 and 0.86 mW.

2. Failing endpoints by class
=============================

Each failing endpoint is put in the first class that matches its start
or end point. The following table gives the classes at SS (setup).

==============  =====  ===========  ==================================================
Class           Count  Worst (ps)   Worst path
==============  =====  ===========  ==================================================
egress FIFO     82     -22.7        stage3_shift[14] to g_fifo[11].data[253]
ingest port     174    -14.6        ingest_data[364] to u_ingest.line_data[364]
ring            13     -31.7        u_reset_sync.stage[1] to u_status.discard_events[3]
extent log      2      -17.6        config mirror receive_data[0] to next_offset[27]
encoder         9      -7.3         g_leaf_value[15].value[1] to level3_value_2[38]
repacker        3      -8.0         encoder line_buffer_write_data to the line buffer
egress port     7      -3.9         egress_ready to an egress output gate enable
ingest unit     2      -2.3         line_data[480] to delta_data[509]
descriptor      0      n/a
bank write      0      n/a
bank read       0      n/a
write crossbar  0      n/a
read crossbar   0      n/a
==============  =====  ===========  ==================================================

No endpoint misses hold at FF. Sign-off's slack check on the same layout
read -21.4 ps of setup at SS (210 of 41,615 endpoints, 1.33 ns in all)
and +6.3 ps of hold at FF. The shift mode passes with +6.1 ns of setup.

The three long paths read as follows:

* ingest_data[364] to its line register takes 262 ps at SS, of which
  seven hold buffers take 230 ps. The register's clock comes 25 ps ahead
  of the mean arrival that the budget counts from.
* The egress FIFO entry takes a chain of seven AO32 levels from the
  repacker's shift register, with one net of 25.7 fF and 121 ps of slew.
* The status counters' synchronous reset leaves u_reset_sync.stage[1]
  through a buffer tree of ten levels.

3. Power and static drop
========================

The following table gives sign-off's figures at 625 ps against release
1.3's at 667 ps.

==================  ============  ============
Figure              Release 1.3   speed_01
==================  ============  ============
Power               208.0 mW      219.4 mW
Static drop         1.35%         1.43%
Setup at SS         +9.3 ps       -21.4 ps
Hold at FF          +6.3 ps       +6.3 ps
==================  ============  ============

Power and drop rest on the typical-only SRAM models and the macro powers
of the limits, so both are estimates. The drop stays well below 2% with
the scaled macro powers.

4. Decision
===========

No class misses by more than 32 ps, and the bank, crossbar and descriptor
classes all pass, so no class needs the RTL at this point. The misses
are at the register and port level, where a layout built for 625 ps
(repair at that clock, SLVT on the critical cones, the port register
offsets) can act. The grade is laid out again from synthesis at 625 ps
in the outline, pins and M9 of release 1.3 (runs/speed_02.rst).
