Sign-off 09: the tile with the A0 repairs, judged in groups
===========================================================

Layout: ECO 01 (``runs/route_15.rst``), the A0 repairs as gates on route
14's final database, built by ``make eco_layout THREADS=8``. Design: the
repaired RTL and bench, in the copy that ``make eco_src`` builds from
``eco/a0_repairs``; configuration ``signoff/ldpc_tile_a0_repairs.toml``. As
in sign-off 08, a whole run does not end inside a session, so the checks ran
in groups, each its own ``signoff run`` with its own ``--out``, side by side.
No group ran every check, so no run here is a sign-off.

The ECO was judged in two forms. The first (commit ``0ac397c``) created the
new ring registers with unescaped brackets in their names, so the DEF wrote
them as bus bits; its extraction then lacked 59 nets and the parasitics
check failed, and the power and IR checks stopped. The final form (commit
``3c3a3f0``) differs only in those names: its DEF equals the first form's
once the names are made alike, so the geometry is the same. Runs 8 to 14
judged the final form.

Runs
----

===  =================================================  ======  =====  ==============================
run  ``--only``                                         ``-j``  form   outcome
===  =================================================  ======  =====  ==============================
1    design, bench, mutants, coverage, goals            2       RTL    all pass
2    drc, lvs, grid, placement, macros, frozen,         2       first  all pass
     crossings
3    rtl, equiv, structure, size                        2       first  all pass
4    slack, electrical, corners, parasitics, sdc,       2       first  parasitics fails (the names);
     constrained, exceptions                                           the others pass
5    power, ir                                          1       first  stopped on the names
6    antenna, levels, faults, rebuilt                   1       first  not applicable
7    gatesim                                            1       first  38 of 64 runs passed, stopped
8    slack, electrical, corners, parasitics, sdc,       2       final  slack, electrical and parasitics
     constrained, exceptions (slow and fast corners)                   pass; corners fails only on the
                                                                       typical corner left out; stopped
                                                                       in its first audit session
9    power, ir                                          1       final  both pass
10   drc, lvs, grid, placement, macros, frozen,         2       final  ended by the kernel for memory,
     crossings                                                         then stopped after placement
                                                                       passed, to keep runs 8 and 9
11   rtl, equiv, structure, size                        1       final  all pass
12   gatesim                                            1       final  stopped for memory while
                                                                       compiling
13   an early run on the final DEF (``--early``: lock,  2       final  all pass
     placement, sdc, constrained, exceptions)
14   lvs, grid, placement, macros, frozen, crossings    2       final  all pass
===  =================================================  ======  =====  ==============================

Runs 2 and 4 had first been started on an earlier ECO whose new ring
registers were stored in alternating polarity and named ``eco_*``, and were
started again when that netlist was replaced (``runs/route_15.rst``).
Runs 8 to 14 use a copy of ``signoff/ldpc_tile_a0_repairs_ci.toml`` whose
layout files are the scratch build of the final form (not committed); run 8
times the slow and fast corners only, as the landing check does. The
scratch build's DEF and netlist are byte for byte what ``make eco_layout``
builds; its GDS differs only in the structures' dates. Run 7 was stopped by a memory guard at 2.5 GB
left, with reset_ring, reset_both and abort_load not yet reached.

Results
-------

Times are from each run's start; notes are shortened.

.. code-block:: text

   run 1  PASS  design       14 of 14 items passed, 87 s
          PASS  bench        12 of 12 items passed, 286 s
          PASS  coverage     3 of 3 items passed, 324 s
          PASS  mutants      2 of 2 items passed, 1383 s
                  note: survivor 1 (all): ldpc_lane.v:140, plan_tag[1] stuck at 1
                  note: survivor 6 (all): ldpc_meet_arb.v:311, bit 1 of
                  '~pos_loaded_newest' stuck at 0, in the logic of pos_owned
                  note: survivor 26 (all): ldpc_loader.v:109, stream_kind
                  note: survivor 90 (control): ldpc_loader.v:417, frame_timer
          PASS  goals        3 of 3 items passed, 0 s
          figures: bench_latency_cycles=17080 bench_latency_spread_cycles=0
                   bench_frame_spacing_cycles=15360
   run 2  PASS  placement    4 of 4 items passed, 185 s
          PASS  frozen       7 of 7 items passed, 630 s
                  note: placement: frozen.except allows 1 changes
                  note: clock_tree: frozen.except allows 30 changes
          PASS  crossings    8 of 8 items passed, 644 s
          PASS  grid         7 of 7 items passed, 705 s
          PASS  lvs          7 of 7 items passed, 894 s
          PASS  macros       11 of 11 items passed, 969 s
          PASS  drc          3 of 3 items passed, 5194 s
                  note: the deck ran on 256 of the die's 1276 windows
                  note: 342544 markers lie in 15 rules that stock blocks break
                  too, and are not judged
   run 3  PASS  size         2 of 2 items passed, 53 s
          PASS  structure    7 of 7 items passed, 89 s
          PASS  equiv        6 of 6 items passed, 261 s
          PASS  rtl          6 of 6 items passed, 399 s
                  note: compared only with scan_en = 0
          figures: synth_cells=1.5736e+05
   run 4  PASS  electrical   13 of 13 items passed, 4879 s
          FAIL  parasitics   0 of 3 items passed, 4897 s
                  fail SS: 59 of 262511 loaded nets have no or partial
                  parasitics: clknet_leaf_8_ring_clk, eco_recent_bits_d_0_net
                  and 57 more
          PASS  slack        42 of 42 items passed, 4903 s
          PASS  corners      11 of 11 items passed, 4904 s
   run 5  ERROR power, ir: the parasitics do not fit the layout (net
                u_ring_node.recent_bits\[8\]$_DFF_P_ not found), 2749 s
   run 6  N/A   rebuilt, antenna (the kit has no antenna rules), levels (no
                hardened block), faults (no [[fault]] listed)
   run 7  38 runs passed (workload, sets, offset, frames from all four
          starts and reset_clk from three, on the synthesized and the ECO
          netlist), none failed; stopped
   run 8  PASS  electrical   9 of 9 items passed, 3309 s
          PASS  parasitics   2 of 2 items passed, 3320 s
          PASS  slack        28 of 28 items passed, 3324 s
          FAIL  corners      10 of 11 items passed, 3326 s
                  fail used: 1 corners are in no mode: TT
   run 9  PASS  power        4 of 4 items passed, 2785 s
          PASS  ir           2 of 2 items passed, 3620 s
                  ir drop/VDD: 1.7954 % (at most 3), 12.6 mV at
                  clkbuf_2_0_0_ring_clk
                  ir drop/VSS: 1.4634 % (at most 3), 10.2 mV at
                  u_edge_mem.g_state_b[1].u_ram.u_macro
          figures: power_mw=378.99
   run 11 PASS  size, structure, equiv (297 s), rtl (461 s), as run 3
   run 13 PASS  lock, placement, exceptions, sdc (23 of 23), constrained
                (19 of 19), 921 s
                  note: an early run, with ideal clocks and no parasitics
   run 14 PASS  placement    4 of 4 items passed, 167 s
          PASS  crossings    8 of 8 items passed, 482 s
          PASS  frozen       7 of 7 items passed, 592 s
                  note: placement: frozen.except allows 1 changes
                  note: clock_tree: frozen.except allows 30 changes
          PASS  grid         7 of 7 items passed, 681 s
          PASS  lvs          7 of 7 items passed, 842 s
          PASS  macros       11 of 11 items passed, 854 s

Worst slack of each timing session of runs 4 (first form) and 8 (final
form, slow and fast corners), in ps (setup at the session's corner, and
hold). Run 8 read the same figures at SS and FF, but +6,949 ps for shift
setup at FF:

=====  =========  ========  ========
mode   corner     setup     hold
=====  =========  ========  ========
func   SS         +1.3      +23.7
func   TT         +86.9     +15.8
func   FF         +113.8    +10.2
shift  SS         +6,404    +23.7
shift  TT         +6,755    +15.8
shift  FF         +6,950    +10.2
=====  =========  ========  ========

These are route 14's figures to the tenth of a ps: the worst setup path is
still the loader's ``write_word`` into ``u_edge_mem.macro_wdata_q[2748]``
through two hold buffers, at +1.3 ps, and the ECO's cells lie on no path
near it. The repaired bench's eight runs took 25.8 s of simulation in run 1
(the check's ``rtl_simulation_s``), beside runs 2 to 4. The four mutant
survivors are those of ``runs/signoff_02.rst``; the arbiter's moved from
line 306 to 311 with the mend. The rtl check proves the ECO netlist equal to
the repaired RTL register by register, and equiv proves it equal to the
repaired RTL's synthesis (``make eco_synth``, 157,360 cells).

Own checks on the repaired tile
-------------------------------

``make eco_checks``: the scan shift through all 16 chains passes on the ECO
netlist with A0's chain map (3,127 cycles, 2,953,344 checks, 0 errors), SLVT
holds 19.1% of 255,054 cells (limit 25%), and hold buffers take 3.84% of
the cell area (limit 7%). The 30 new ring registers are not on a scan
chain.

``make eco_bench``: the eight runs of the repaired bench pass, and ``make
handshake_race`` reports "HANDSHAKE PASS: 600 clk resets, no copy within
677.9 ps of a snapshot change, 3335 copies, longest gap 35.0 ns".

``make eco_equivalence`` (the project's own equivalence run of the ECO
netlist against the repaired RTL) ended INCONCLUSIVE (exit 2) on both forms
of the ECO: "no relation between the registers was found; name the reset".
Its hints are the stages of A0's synthesis, whose first rung the repaired
RTL no longer matches; its diagnosis named edge-memory registers that no
port showed differing. A run with the resets named was stopped by a memory
guard at 2,100 of its 3,000 s. An undecided proof is not a pass, so this
stays open, and the rtl and equiv checks of run 3 are the proof of the
netlist.

A gate-level simulation of the first form of the ECO netlist (the ring
registers in alternating polarity) with the repaired bench in Verilator
(cells from the platform's models, copied with the flavour renamed, and
own models of the sequential cells; fill and taps left out) passed
reset_ring, abort_load, reset_clk, reset_both and workload; the same
harness on the A0 netlist failed reset_ring on the three ring cases. It was
not repeated on the final form.

Clean clone
-----------

A clean clone of commit ``4cda978`` ran ``make gds``, ``make eco_layout``,
``make views`` and ``make eco_checks`` at the landing check's thread counts:
its A0 DEF (from COMPONENTS on) and its ECO DEF and netlist equal those
judged above byte for byte, the views were written and the own checks
passed. ``make eco_synth`` and then the frozen check alone
(``signoff/ldpc_tile_a0_repairs.toml --only frozen``) passed there too,
7 of 7 items in 485 s. ``make eco_bench`` and ``make eco_synth`` had passed
on a clean clone of ``28c7d85``. The landing check as a whole was not
rehearsed.

Not judged on this layout, and why
----------------------------------

* clocks: not run. After its six timing sessions the check needs an audit
  session of about an hour for each mode, run one at a time, which no group
  could finish beside the others before the landing limit. A clocks run on
  route 14 (A0) started at the beginning of the session was stopped after
  1 h 10 min, still in its timing sessions, when memory ran short.
* routing: not run in a session; the landing check runs it on the final
  form (with macros, grid and frozen).
* gatesim: run 7 on the first form passed 38 of its 64 runs and was
  stopped; run 12 on the final form was stopped for memory while it
  compiled. reset_ring, reset_both and abort_load have not run at gate level
  in the sign-off.
* sdc, constrained, exceptions: run 4 had reached the first of its audit
  sessions on the first form when it was stopped, and run 8 on the final
  form likewise; run 13 passed all three in an early run on the final DEF
  (ideal clocks, no parasitics), as the landing check judges them.
* drc on the final form: run 10 was stopped before the deck ended. Run 2
  passed it on the first form, whose geometry is the same; the final GDS
  differs from that one only in names and the structures' dates.
* record: runs 1 and 2 wrote their figures to ``runs/signoff.csv`` (the
  bench's latency and spacing, die, core and cell areas); run 4 was stopped
  before it wrote its own, so the file's setup figure is still sign-off 07's
  (-0.00566 ns).
