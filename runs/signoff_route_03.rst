..
   ==========================================================================
   signoff_route_03.rst : whole sign-off verdicts on commit cac69f4
   ==========================================================================

==================================================
Whole sign-off run on commit cac69f4, check lines
==================================================

The check lines of 'signoff run signoff/rcmp.toml --record' on commit
cac69f4 follow as printed, without the notes. The run took 48 minutes.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  crossings    5 of 5 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        36 of 36 items passed, 331 s
   PASS  corners      11 of 11 items passed, 331 s
   PASS  rtl          6 of 6 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 350 s
   PASS  macros       15 of 15 items passed, 412 s
   PASS  routing      6 of 6 items passed, 627 s
   PASS  power        4 of 4 items passed, 872 s
   PASS  gatesim      24 of 24 items passed, 888 s
   FAIL  ir           0 of 2 items passed, 1058 s
           fail drop/VDD: 4.8851 % (at most 2), 34.2 mV at u_extent_log.u_info_sram.u_macro (326.509, 5.28)
           fail drop/VSS: 2.4127 % (at most 2), 16.9 mV at u_extent_log.u_info_sram.u_macro (326.509, 4.896)
   PASS  drc          3 of 3 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1277 s
   PASS  clocks       16 of 16 items passed, 2850 s
   PASS  constrained  19 of 19 items passed, 2850 s
   PASS  exceptions   3 of 3 items passed, 2850 s
   PASS  sdc          21 of 21 items passed, 2851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_ingest_lines_per_cycle=1.0004 bench_workload_start_ns=351.8 bench_workload_end_ns=2058.7 bench_cycles=3683 bench_recovery_lines_per_cycle=1.0008 synth_cells=49397 die_area_um2=53760 core_area_um2=51581 cell_area_um2=11762 wire_length_um=8.9002e+05 power_mw=263.58 period_ns=0.667 setup_slack_ns=0.023619 hold_slack_ns=0.007439 timed_endpoints=83737 exceptions=34 excepted_endpoints=848 max_delays_ns=10.667
   SIGNOFF FAIL rcmp (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
