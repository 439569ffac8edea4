Sign-off 06: the whole run on the route 10 layout again, started first
=======================================================================

Layout: ``runs/route_10.rst`` (flow of commit ``3396557``, RTL frozen at
``0dcd585``), the database of sign-off 05 on the same machine, with its GDS
written again by ``make gds`` from commit ``a615c87`` (memories streamed as
empty cells). The whole run was first started without ``--record`` and
stopped after 7 min so that it could write the record; run 1 below is
the restart, and the only heavy job beside it was run 2.

Runs
----

===  ==================================================  ==========================================
run  command                                             what it judged
===  ==================================================  ==========================================
1    ``signoff run signoff/ldpc_tile.toml -j 6``          the whole run; stopped at the landing
     ``--record --out build/signoff/full``                limit after 5 h 21 min (see below)
2    ``--only clocks,ir -j 2``                            started beside run 1 to judge clocks and
     ``--out build/signoff/side_ci``                      IR early; stopped after 4 h 26 min in
                                                          its first audit session, with nothing
                                                          judged, since it could not end in time
3    ``--only bench,goals -j 2``                          bench PASS, goals OPEN (1 of 3)
     ``--out build/signoff/goals``
===  ==================================================  ==========================================

Results of run 1
----------------

Times are from the start of run 1 (the order in which checks ended);
notes are shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 129 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  bench        12 of 12 items passed, 240 s
           note: the runs took 104 s in all; over 40 s makes gatesim and mutants slow
   PASS  structure    7 of 7 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 664 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 1368 s
   PASS  rtl          6 of 6 items passed, 2457 s
   PASS  gatesim      16 of 16 items passed, 6510 s
   PASS  mutants      2 of 2 items passed, 6723 s
   PASS  drc          3 of 3 items passed, 8898 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
           note: the deck ran on 256 of the die's 1276 windows; --seed draws others
   PASS  power        4 of 4 items passed, 9124 s
   PASS  lvs          7 of 7 items passed, 12014 s
   PASS  placement    4 of 4 items passed, 12164 s
   PASS  grid         7 of 7 items passed, 12543 s
   PASS  crossings    8 of 8 items passed, 12770 s
   PASS  electrical   13 of 13 items passed, 14332 s
   PASS  parasitics   3 of 3 items passed, 14365 s
   OPEN  slack        41 of 42 items passed, 14386 s
           fail setup/func/SS: -0.00645 ns (at least 0), u_in_packer.u_loader.write_word[0]$_SDFFE_PP0P_/QN
                to u_edge_mem.macro_wdata_q[3967]$_DFF_P_/D; 70 of 99686 endpoints miss, by 0.1459 ns in all
   PASS  corners      11 of 11 items passed, 14394 s
   PASS  macros       11 of 11 items passed, 18571 s
   OPEN  ir           0 of 2 items passed, 19234 s
           fail drop/VDD: 5.0116 % (at most 3), 35.1 mV at u_edge_mem.g_state_a[6].u_ram.u_macro (249.632, 266.208)
           fail drop/VSS: 4.5684 % (at most 3), 32 mV at u_edge_mem.g_state_b[1].u_ram.u_macro (232.838, 22.944)
           note: static, with ideal supplies: VDD at the 540 points of power.sources; VSS at the 540 points of power.sources

Run 3 judged the goals with its own bench run:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 255 s
   OPEN  goals        1 of 3 items passed, 0 s
           fail bench_frame_spacing_cycles: 15360 (at most 10240)
           fail bench_max_latency_cycles: 17080 (at most 12500)
   figures: bench_latency_cycles=17080 bench_latency_spread_cycles=0 bench_frame_spacing_cycles=15360

Both goal misses are the rows of ``signoff/pending`` that name the locked
figures as the CNU_COUNT = 6 ones; the spread goal passes.

What the runs found
-------------------

* slack: the figures of sign-off 04 and 05 to the picosecond, hold
  +10.2 ps at func FF (``hold.rpt``). The loader's select is still the
  only setup miss (``runs/route_11.rst``).
* drc: with the memories as black boxes, the whole run finds no failing
  rule in its 256 windows, as run 2 of sign-off 05 did.
* IR drop (OPEN, in the excerpt above): 5.01% on VDD and 4.57% on VSS
  against 3%, at 0.373 W, with averages of 6.4 and 5.9 mV (the analysis
  logs). The check names the worst points: ``g_state_a[6]`` on the north
  edge for VDD and ``g_state_b[1]`` on the south edge for VSS. The VDD
  analysis's voltage table also puts ``g_state_a[4]``, ``[5]`` and ``[7]``,
  ``g_state_b[2]`` and the top cell row near x = 215 um below 3%; the VSS
  table was not read. The grid needs more metal or more vias above those
  memory rows, which is a layout change.
* bench: 104 s for the eight runs in run 1, 94 s in run 3, against 40 s.

Not judged, and why
-------------------

Run 1 was stopped at 5 h 21 min, at the session's landing limit, just
after its IR check ended. Its heavy OpenROAD sessions (six
timing sessions, audit sessions of about an hour, the IR analysis of each supply, the routing
check's tiles and the macro check) run one at a time, whatever ``-j`` says
and however much memory is free: with run 2 stopped and 22 GB free, still
one ran. So a whole run of this layout takes longer than a session's
landing limit even when it starts first.

Not judged in run 1 by then: clocks, routing, sdc, constrained,
exceptions, goals, levels, faults and record. Of these, on the same
layout: routing passed in a side run of sign-off 05; sdc, constrained and
exceptions passed in sign-off 04's landing check; goals were judged in
run 3. Clock transition and port skew (clocks) and the record have not
been judged on a routed layout; their rows stay in ``signoff/pending``,
and ``runs/signoff.csv`` does not exist.

Open items after this record
----------------------------

``signoff/pending`` keeps its rows. The IR row now gives the figures
above; the record row, taken out at the start of this session on the
expectation that run 1 would write the record, is back.
