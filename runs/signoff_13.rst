Sign-off 13: revision A0 as frozen, as the variant ldpc_tile-a0
==============================================================

Layout: route 14 (``runs/route_13.rst``), revision A0 as frozen, built by
``make gds THREADS=8``. Configuration: ``signoff/ldpc_tile.toml``, which
``make signoff`` runs, now named ``ldpc_tile-a0`` so that A0's open items
and recorded figures are its own and not those of the repaired tile
(``ldpc_tile``, sign-off 12). The run is one ``signoff run
signoff/ldpc_tile.toml -j 4 --record``, started from commit ``d33f533``
in a clean clone of that commit, on the build folder that the clone's
landing check (below) had just filled, brought up to date by ``make gds
check_floorplan final_checks THREADS=8``. Nothing else ran beside it.

Result
------

Every check passes but clocks, whose one failing item is the port skew of
``clk`` at FF that ``signoff/pending`` lists; the verdict is SIGNOFF OPEN.
Notes are shortened.

.. code-block:: text

   PASS  lock 2 of 2 (0 s), size 2 of 2 (74 s), design 14 of 14 (82 s),
         bench 12 of 12 (162 s), structure 7 of 7 (184 s), coverage 3 of 3
         (610 s), equiv 6 of 6 (734 s), placement 4 of 4 (822 s), rtl 6 of 6
         (2593 s), gatesim 16 of 16 (3487 s), lvs 7 of 7 (4762 s)
   PASS  mutants      2 of 2 items passed, 4871 s
           note: four survivors (below); 28 set aside by rule
   PASS  grid 7 of 7 (4956 s), power 4 of 4 (6461 s), drc 3 of 3 (6660 s),
         crossings 8 of 8 (7610 s), electrical 13 of 13 (8665 s),
         parasitics 3 of 3 (8687 s), macros 11 of 11 (8689 s), slack 42 of
         42 (8702 s), corners 11 of 11 (8704 s), exceptions 3 of 3 (13345 s)
   OPEN  clocks       15 of 16 items passed, 13348 s
           fail port_skew/func/FF/clk: 0.034622 ns (at most 0.033895),
           u_out_unpack.out_data[22]$_SDFF_PP0_/CLK at 0.3547, mean 0.32;
           5 of 174 port registers over [open: the row in signoff/pending]
   PASS  constrained 19 of 19 (13348 s), sdc 23 of 23 (13348 s), ir 2 of 2
         (13586 s), routing 6 of 6 (15310 s), goals 3 of 3 (0 s)
   N/A   frozen, antenna, rebuilt, levels, faults, record (16 figures
         written to runs/signoff.csv, not compared)
   SIGNOFF OPEN ldpc_tile-a0 (not signed off): 27 passed; open: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

The figures that the run wrote to ``runs/signoff.csv`` under
``ldpc_tile-a0``; the repaired tile's rows (``ldpc_tile``) are unchanged.

========================================  ===================
figure                                    sign-off 13 (A0)
========================================  ===================
setup, func SS                            +1.3 ps
hold, func FF                             +10.2 ps
port skew of clk, FF                      34.6 ps (limit 33.9)
power, workload at TT                     376.0 mW
synthesized cells                         156,029
cell area                                 38,712 um2
timed / excepted endpoints                199,578 / 536
run time at ``-j 4``                      4 h 15 min
========================================  ===================

The largest memory use seen on the machine, sampled every 2 minutes, was
30.9 GB of 47 GB. The port skew of ``clk`` at SS and TT and the other
clock figures were not read out for this record.

The port skew miss
------------------

At FF, ``u_out_unpack.out_data[22]`` is clocked 0.3547 ns, 34.6 ps after
the mean arrival of all ``clk`` sinks (0.3200 ns), where 5% of the period
allows 33.9 ps; 5 of the 174 port registers are over, all on leaf buffer
``clkbuf_leaf_74_clk`` (BUFx4). A0's routed database is the base on which
the repaired tile's gate ECO is drawn, so A0 is not changed; ECO 02
(``runs/eco_02.rst``) makes that leaf and two more BUFx6f, and the repaired
tile passes at 30.9 ps (sign-off 12). The miss stands as A0's open item.

Mutants
-------

The mutants check passes with four survivors on the frozen RTL:
``ldpc_lane.v:140`` (a lane's ``plan_tag`` bit stuck at 1 in its reset
branch), ``ldpc_loader.v:109`` (a constant bit of ``stream_kind``'s reset
value inverted), ``ldpc_meet_arb.v:306`` (a bit of
``~pos_loaded_newest`` stuck at 0) and, in the control set,
``ldpc_loader.v:417`` (a constant bit of ``frame_timer``'s increment
inverted); 28 were set aside by rule. The bench does not catch them; the
README's open list points here.

Clean clone
-----------

A clean clone of commit ``d33f533`` ran ``.ci/run`` with an empty HOME and
an empty environment but PATH: "CI PASS" in 79 min. Its function run of
``signoff/ldpc_tile.toml`` and its early constraint run both ran under the
name ``ldpc_tile-a0``. The repaired bench's runs took 58 s there, beside
the layout flow (the sign-off notes a time over 40 s). The commits after
``d33f533`` change only the README, ``runs/`` and the recorded figures in
``runs/signoff.csv``.
