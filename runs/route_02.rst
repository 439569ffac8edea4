Route 02: global route passes, setup far off
============================================

Run: ``make route`` on clock tree 02's database (commit ``04a4a8b``), 4
threads.

With the input registers at the macros the global route now fits: 313 gcell
edges exceed their adjusted capacity, all with free tracks, and no edge is
short. Demand is still high, 27% of the die over 115% and up to 133% near
(317, 168) um in the lane column of columns 8 to 15, against 43% and 2,418
short edges in route 01.

Timing on the global routes after repair at both corners:

================================  =============
figure                            route 02
================================  =============
setup WNS / TNS at SS             -528.8 / -1,028 ns
hold WNS at FF                    -15.5
repair                            3,837 buffers, 2,357 resized
utilisation after repair          71.1%
================================  =============

Worst paths on global routes:

.. code-block:: text

   u_edge_mem.ld_grant_q -> u_edge_mem.ld_grant_q              -528.8 (VIOLATED)
   u_pipe_a.g_lane[8].u_lane.plan_index[0] -> ...plan_read     -494.4 (VIOLATED)
   u_edge_mem.ld_grant_q -> u_edge_mem.macro_wdata_q[2057]     -475.5 (VIOLATED)

The stage went on into detailed routing, because the script then stopped only
on overflow. That run was stopped by hand after seven minutes: a detailed
route at -529 ps gives nothing back. The route stage now refuses detailed
routing while setup on the global routes is worse than 5% of the period
(-33.9 ps).

Diagnosis: the loader's grant is now decided a cycle ahead from every
macro's free cycle and fans out to the write data of all 18 input stages
(a loop through ``ld_grant_q`` spanning the die), and the lanes' plan
registers sit behind a long chain once real wires are counted. Both are RTL
structure: the loader's grant must come from a registered, local free-cycle
prediction per macro group, and the lane's plan decode needs one more
register. These are the next RTL changes.
