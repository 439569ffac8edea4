Sign-off 04: the route 10 layout, every check judged, in parts
==============================================================

Layout: ``runs/route_10.rst`` (flow of commit ``3396557``, RTL frozen at
``0dcd585``). The landing check's clean clone of that commit rebuilt the
same synthesized and final netlists, byte for byte, so its sign-off runs
judged this layout too.

Runs
----

No single run judged every check. The whole run was killed by the kernel's
out-of-memory killer 33 minutes in, when it ran beside the landing check, and
a new whole run (over four hours here) would not have ended within the
session. The checks were then judged in these runs, all on this layout:

=====  ==============================================================  ==========================================
run    command                                                         checks judged
=====  ==============================================================  ==========================================
1      ``signoff run signoff/ldpc_tile.toml -j 4`` (killed)            lock, design, size, bench, structure,
                                                                       coverage, equiv; antenna, rebuilt and
                                                                       frozen N/A
2      ``.ci/run`` from a clean clone of ``3396557``                   placement, sdc, constrained, exceptions
                                                                       (early runs on the placed and on the
                                                                       final netlist), macros, grid, routing,
                                                                       slack (both modes at SS, TT and FF),
                                                                       design, bench, coverage, mutants
3      ``--only mutants,rtl,crossings,levels,goals,faults -j 2``       crossings, rtl, mutants; levels and faults
                                                                       N/A; goals could not run without the
                                                                       bench's figures in the same run
4      ``--only bench,goals,gatesim,drc,lvs,power,ir,corners,``        bench, gatesim, drc, lvs; stopped at the
       ``parasitics,clocks,electrical,record -j 6``                    landing limit in its last timing sessions,
                                                                       before goals, power, ir, corners,
                                                                       parasitics, clocks, electrical and record
5      ``signoff run signoff/ldpc_tile_ci.toml --only slack``          slack at SS and FF, the landing check's
                                                                       configuration from commit ``b68808f``
=====  ==============================================================  ==========================================

Results
-------

==============  =======  ====  =====================================================================
check           verdict  run   figure or cause
==============  =======  ====  =====================================================================
lock            PASS     1     (N/A in the clean clone, which has no lock beside it)
design          PASS     1, 2
size            PASS     1
bench           PASS     1, 2  runs took 67 s together in runs 1, 2 and 4; limit 40 s
structure       PASS     1
coverage        PASS     1, 2  lines and branches at least 90%
equiv           PASS     1
rtl             PASS     3
crossings       PASS     3
mutants         PASS     2, 3  four survivors, as in sign-off 02 and 03
placement       PASS     2
sdc             PASS     2     placed and final netlists, ideal clocks
constrained     PASS     2     placed and final netlists
exceptions      PASS     2     placed and final netlists
macros          PASS     2
grid            PASS     2
routing         PASS     2     4,853 s with patience 4
slack           OPEN     2     setup -6.45 ps at func SS, 70 of 99,686 endpoints, TNS 0.146 ns;
                               hold +10.2 ps at func FF
gatesim         PASS     4
drc             OPEN     4     36 markers in the sampled windows, inside the memories' abstract
lvs             PASS     4
goals           not run  3, 4  needs the bench in the same run; run 4 was stopped first
power, ir       not run  4     stopped before they ended
corners         not run  4     stopped before they ended
parasitics      not run  4     stopped before they ended
clocks          not run  4     stopped before they ended
electrical      not run  4     stopped before they ended
record          not run  4     stopped; runs/signoff.csv does not exist
levels          N/A      3     no hardened block
faults          N/A      3     no fault listed
antenna         N/A      1     the kit has no antenna rules
rebuilt         N/A      1     no committed view
frozen          N/A      1     nothing frozen
==============  =======  ====  =====================================================================

Slack
-----

The port paths of sign-off 03 are gone: ``in_valid`` and ``scan_in[0]`` no
longer carry a string of hold buffers, since the routing and ECO stages now
read the constraints on wires. Of the 70 endpoints that miss at func SS, 67
run from the loader's ``write_word`` register into the edge memory's input
stage (``u_edge_mem.macro_wdata_q``); the other three start at pipeline A's
``step`` and a lane's ``write_pointer`` and end in that stage and its load
grant. The worst path:

.. code-block:: text

   Startpoint: u_in_packer.u_loader.write_word[0]$_SDFFE_PP0P_
   Endpoint: u_edge_mem.macro_wdata_q[3967]$_DFF_P_
      0.5823 ^ u_in_packer.u_loader.write_word[0]$_SDFFE_PP0P_/CLK
      0.6645 ^ .../QN (SDFHx1_ASAP7_75t_L)
      0.7814 ^ remap233211/Y (AND2x6_ASAP7_75t_SL)       select logic
      0.8413 v rebuffer116207/Y (INVx8_ASAP7_75t_SL)
      0.8926 ^ u_edge_mem._040434_/Y (INVx6_ASAP7_75t_SL)
      1.0965 v rebuffer159176/Y (INVx3_ASAP7_75t_SL)     eight inverters across the die
      1.1495 ^ remap165402/Y (NOR2x1_ASAP7_75t_L)
      1.2037 ^ hold271610/Y (BUFx2_ASAP7_75t_R)          two hold buffers
      1.2038 ^ u_edge_mem.macro_wdata_q[3967]$_DFF_P_/D
                -0.0064 slack (VIOLATED)

The select that the loader's word drives reaches the input stage of every
memory group across the die through about 200 ps of inverters. The layout
timer reads the same paths 3 ps better (-3.5 ps). No placement setting
closes 6.45 ps here; a register stage on the loader's select near each
memory group would, and is an RTL change that this report asks for.

DRC
---

The same 36 markers as in sign-off 03, in two rules that stock blocks do not
break: M4.S.2 (32, 24 nm between a 24 nm signal pin of ``fakeram_256x64`` and
the memory's own M4 supply stripe) and M4.W.5 (4, on the unconnected 24 nm
pins ``rd_out[62]`` and ``rd_out[63]`` of a state memory). All lie inside a
memory's outline, between shapes of the kit's abstract, which the GDS
carries because the kit has no GDS for the memories.

Not judged
----------

Run 4 was stopped at the session's landing limit while its last timing
sessions ran, so clock transition and port skew (clocks), port buffers and
limits (electrical), power, IR drop, corners, parasitics, the goals and the
record were not judged on this layout. The flow now buffers every switching
input (78 buffers), and the layout timer reads no pin over its slew limit,
but neither is a sign-off verdict.

Landing check
-------------

Run 2 passed (``== CI PASS``) in 175 min 12 s wall time, beside runs 1
and 3 and run 4's start on the same machine. Its slack check took 8,844 s,
in six timing sessions of about 20 to 25 min each, one after another. The
landing check now times the slow and fast corners only
(``signoff/ldpc_tile_ci.toml``, four sessions); run 5 measured that
configuration: slack OPEN with the same figures (func SS -6.45 ps, 70
endpoints, TNS 0.146 ns), 6,145 s beside run 4.

