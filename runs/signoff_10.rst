Sign-off 10: the tile with the A0 repairs, one whole run
========================================================

Layout: ECO 01 (``runs/route_15.rst``), the A0 repairs as gates on route
14's final database. Design: the repaired RTL and bench of
``eco/a0_repairs``; configuration ``signoff/ldpc_tile_a0_repairs.toml``.
Both runs below are whole runs, every check in one ``signoff run
signoff/ldpc_tile_a0_repairs.toml -j 4 --record``, started from commit
``72cf9eb`` with nothing heavy beside them.

Runs
----

===  ===================================================  =================================
run  build                                                outcome
===  ===================================================  =================================
1    the build folder of sign-off 09's machine, brought   stopped at 3 h 20 min with the
     up to date by ``make eco_layout eco_synth            machine, in the clocks check's
     eco_bench THREADS=8`` (no layout stage was redone)   audit sessions; nothing written
2    a new machine, an empty build folder: ``make         SIGNOFF OPEN in 3 h 25 min:
     eco_layout THREADS=8`` (A0 from synthesis to the     28 checks pass, clocks is open
     ECO in 11 min), then ``make eco_synth eco_bench      on one item (below)
     THREADS=4``
===  ===================================================  =================================

Run 2's layout was built anew on the new machine. The worst slack of each
of its twelve timing sessions equals sign-off 09's to the tenth of a ps, as
expected from the clean clone of sign-off 09, which rebuilt the DEF and
netlist byte for byte; the DEF files themselves were not compared here.
Run 1's folder went with its machine, so its results below are those it
printed, as read before it stopped.

Results
-------

Times are from each run's start; notes are shortened.

.. code-block:: text

   run 1  PASS  lock, size (56 s), design (56 s), bench 12 of 12 (140 s),
                structure 7 of 7 (167 s), coverage 3 of 3 (589 s), frozen 7 of 7
                (796 s), equiv 6 of 6 (1139 s), rtl 6 of 6 (1771 s), lvs 7 of 7
                (2779 s), gatesim 16 of 16 (3356 s), placement 4 of 4 (3742 s),
                grid 7 of 7 (3865 s), crossings 8 of 8 (4045 s), mutants 2 of 2
                (4342 s), drc 3 of 3 (5838 s), electrical 13 of 13 (6777 s),
                parasitics 3 of 3 (6795 s), slack 42 of 42 (6805 s), corners 11
                of 11 (6808 s), power 4 of 4 (7304 s)
          N/A   rebuilt, antenna
          not reported before the stop: clocks, ir, macros, routing, goals,
                record, sdc, constrained, exceptions, levels, faults

.. code-block:: text

   run 2  N/A   rebuilt      no [[rebuilt]] view is listed
          PASS  lock         2 of 2 items passed, 0 s
          PASS  size         2 of 2 items passed, 61 s
          PASS  design       14 of 14 items passed, 103 s
          N/A   antenna      the kit has no antenna rules
          PASS  bench        12 of 12 items passed, 137 s
          PASS  structure    7 of 7 items passed, 160 s
          PASS  coverage     3 of 3 items passed, 740 s
          PASS  grid         7 of 7 items passed, 744 s
          PASS  equiv        6 of 6 items passed, 767 s
                  note: compared only with scan_en = 0
          PASS  frozen       7 of 7 items passed, 924 s
                  note: placement: frozen.except allows 1 changes
                  note: clock_tree: frozen.except allows 30 changes
          PASS  rtl          6 of 6 items passed, 2153 s
          PASS  gatesim      16 of 16 items passed, 3905 s
                  (the eight bench runs, on the synthesized and the ECO
                  netlist, each from seed1, seed2, seed3 and ones)
          PASS  crossings    8 of 8 items passed, 3906 s
          PASS  mutants      2 of 2 items passed, 4595 s
                  note: survivors ldpc_lane.v:140, ldpc_meet_arb.v:311,
                  ldpc_loader.v:109, ldpc_loader.v:417 (those of sign-off 09);
                  28 set aside by rule
          PASS  placement    4 of 4 items passed, 5488 s
          PASS  drc          3 of 3 items passed, 6069 s
                  note: the deck ran on 256 of the die's 1276 windows
                  note: 342544 markers lie in 15 rules that stock blocks break
                  too, and are not judged
          PASS  lvs          7 of 7 items passed, 6459 s
          PASS  power        4 of 4 items passed, 6908 s
                  total: 379 mW on the run test=workload, mode func, corner TT
          PASS  electrical   13 of 13 items passed, 7483 s
                  slew/func/SS: worst rebuffer14060/A 0.115 ns (at most 0.12)
          PASS  parasitics   3 of 3 items passed, 7494 s
          PASS  slack        42 of 42 items passed, 7505 s
          PASS  corners      11 of 11 items passed, 7507 s
          PASS  macros       11 of 11 items passed, 7550 s
          PASS  exceptions   3 of 3 items passed, 10848 s
          OPEN  clocks       15 of 16 items passed, 10850 s
                  fail port_skew/func/FF/clk: 0.034621 ns (at most 0.033895),
                  u_out_unpack.out_data[22]$_SDFF_PP0_/CLK at 0.3547, mean
                  0.32; 5 of 174 port registers over
          PASS  constrained  19 of 19 items passed, 10850 s
          PASS  sdc          23 of 23 items passed, 10850 s
          PASS  ir           2 of 2 items passed, 11140 s
                  drop/VDD: 1.7954 % (at most 3), 12.6 mV at
                  clkbuf_2_0_0_ring_clk
                  drop/VSS: 1.4634 % (at most 3), 10.2 mV at
                  u_edge_mem.g_state_b[1].u_ram.u_macro
          PASS  routing      6 of 6 items passed, 12268 s
                  0 of 262819 signal nets open, 0 shorts, 0 violations
          N/A   levels, faults
          PASS  goals        3 of 3 items passed, 0 s
          N/A   record       16 figures were written to runs/signoff.csv
          figures: setup_slack_ns=0.001291 hold_slack_ns=0.010212
                   power_mw=378.99 wire_length_um=3.504e+06
                   synth_cells=1.5736e+05 bench_latency_cycles=17080
                   bench_frame_spacing_cycles=15360
          SIGNOFF OPEN ldpc_tile (not signed off): 28 passed; open: clocks;
          not applicable: antenna, rebuilt, levels, faults, record

Worst slack of each timing session of run 2, in ps (setup at the
session's corner, and hold), from ``timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt`` of its folder:

=====  =========  ========  ========
mode   corner     setup     hold
=====  =========  ========  ========
func   SS         +1.3      +23.7
func   TT         +86.9     +15.8
func   FF         +113.8    +10.2
shift  SS         +6,404    +23.7
shift  TT         +6,755    +15.8
shift  FF         +6,949    +10.2
=====  =========  ========  ========

The worst setup path at func SS is still the loader's ``write_word`` into
``u_edge_mem.macro_wdata_q[2748]`` through two hold buffers; the worst hold
at FF is in the clk domain, as in sign-off 09.

The clocks check
----------------

This is the first run in which the clocks check ended on a routed layout.
Clock transition passes in both modes (55.4 ps at TT, at
``u_edge_mem.macro_wdata_q[3726]``, against 60 ps), and so does the clock
arrival spread at the ports of ``ring_clk`` (at most 8.7 ps against 250 ps).
The spread at the ports of ``clk`` passes at SS (31.2 ps) and TT (33.88 ps)
against 33.9 ps, 5% of the period, and fails at FF by 0.7 ps.

The check measures each port register's clock arrival from the mean over
all 45,938 sinks of ``clk`` (0.3200 ns at FF). From the sinks listed in the
FF session's ``sta.tsv``: the 82 output registers of ``u_out_unpack`` are
clocked 20.2 ps (``out_status[2]``, 0.3402 ns) to 34.6 ps (``out_data[22]``,
0.3547 ns) after that mean, and the five over the bar (``out_data[21]``,
``[22]``, ``[33]``, ``[45]`` and ``[54]``, from 0.3541 ns) all hang on one leaf
of the tree, ``clkbuf_leaf_74_clk``, a BUFx4 with 23 loads. The clock tree
is route 14's, frozen since A0; the ECO did not touch it. The mend is a
clock ECO on that leaf, a stronger buffer or a split of its loads, which
would take a few ps off those registers' arrival; it changes the frozen
clock tree and the paths into and out of those registers, so it needs its
own layout run and a new whole sign-off, which did not fit in this session
after run 2. The miss is listed in ``signoff/pending``.

Run 2 took 3 h 25 min at ``-j 4``; its largest memory use on the machine
was 38.7 GB of 47 GB, with a 32 GB swap file that was not used. Its
heavy sessions run one at a time: the six timing sessions ended by 2 h 5
min, and the two audit sessions at SS (shift, then func, 24 and 28 min)
ended the clocks, sdc, constrained and exceptions checks at 3 h 1 min; the
routing check's later router sessions (``routing/tile17-*`` and
``tile21-*``, from 2 h 50 min) took the rest.

Own checks on run 2's layout
----------------------------

``make eco_bench`` (before run 2): the eight runs of the repaired bench
pass, and the handshake check reports "HANDSHAKE PASS: 600 clk resets, no
copy within 677.9 ps of a snapshot change, 3335 copies, longest gap 35.0
ns". ``make eco_checks THREADS=8`` (after run 2): the scan shift through
all 16 chains passes on the ECO netlist (3,127 cycles, 2,953,344 checks, 0
errors), SLVT holds 19.1% of 255,054 cells (limit 25%), and hold buffers
take 3.84% of the cell area (limit under 7%). ``make eco_equivalence`` was
not run in this session; it stays open as in sign-off 09.

Clean clone
-----------

A clean clone of commit ``2c01b4e`` ran ``.ci/run`` with an empty HOME and
an empty environment but PATH: "CI PASS" in 68 min (the function of the
frozen and the repaired RTL, the flow to the repaired tile and its views,
slack at SS and FF, macros, grid, routing, frozen, the constraints in early
runs, the own checks and the A0 netlist's equivalence, "Verdict:
EQUIVALENT").
