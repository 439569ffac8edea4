Runs
====

Each decisive run has a record in this folder. Figures are at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold; slack in ps.

==================  ==========  =========  ==========  ========  ========  =======  ============  ============================
run                 stage       WNS        TNS (ns)    hold      overflow  DRC      cells         record
==================  ==========  =========  ==========  ========  ========  =======  ============  ============================
synth_01            synthesis   -177 (1)   -249.4      n/a       n/a       n/a      135,366       first_synthesis.rst
place_01            placement   -118.1     -48.5       n/a       1 (2)     n/a      152,556 (3)   place_01.rst
place_02            placement   -164.2     -58.1       n/a       n/a       n/a      138,622       place_02.rst
cts_01              clock tree  -204       -240        +0.7      n/a       n/a      138,622       cts_01.rst
route_01            global rt.  n/a        n/a         n/a       2,418     n/a      138,622       route_01.rst
place_03            placement   -156.5     -74.5       n/a       n/a       n/a      155,917       cts_02.rst
cts_02              clock tree  -87.8      -97.6       +5.0      n/a       n/a      155,917       cts_02.rst
route_02            global rt.  -528.8     -1028       -15.5     0 (5)     n/a      155,917       route_02.rst
route_03 (6)        global rt.  -553.2     n/a         n/a       n/a       n/a      157,649       route_03.rst
route_04            global rt.  -374.5     -305        +1.7      794 (7)   n/a      155,917       route_04.rst
route_05            global rt.  -125.4     -132        +7.1      24 (5)    n/a      155,917       route_04.rst
route_06            ECO         -112.5     -154.1      +6.2      0         0        155,917       route_06.rst
route_07            ECO         -30.7      -5.7        +10.4     0         0        156,075       route_07.rst
place_04            placement   -8.5       -0.011      n/a       n/a       n/a      156,075       route_08.rst
route_08            ECO         -7.3       -0.14       +10.7     0 (9)     0        156,075       route_08.rst
route_09            ECO         -3.5       -0.057      +6.9      0 (10)    0        156,075       route_09.rst
route_10            ECO         -3.5       -0.044      +10.2     0 (12)    0        156,075       route_10.rst
route_11 (14)       ECO         -3.5       -0.014      +10.2     0 (12)    0        156,075       route_11.rst
route_12 (17)       power ECO   -5.8       -0.233      +10.2     0 (12)    0        156,075       route_12.rst
route_13 (19)       ECO         +4.3       0           +10.2     0 (12)    0        156,075       route_13.rst
route_14 (20)       ECO         +5.0       0           +10.2     0 (12)    0        156,075       route_13.rst
route_15 (22)       routed      -116.6     -103.5      +8.5      n/a       n/a      157,190       route_15.rst
eco_01 (23)         gate ECO    +5.0       0           +10.2     0 (12)    0        156,075       route_15.rst
rewrite_01 (6)      clock tree  -140.7     -186.7      +1.3      n/a       n/a      157,313       rewrite_01.rst
signoff_01          sign-off    open       open        open      open      open     156,020 (4)   signoff_01.rst
signoff_02          sign-off    -23.3      -3.75       +9.6      n/a       0 (8)    156,075       signoff_02.rst
signoff_03          sign-off    -10.6      -0.138      +9.9      n/a       36 (11)  156,075       signoff_03.rst
signoff_04          sign-off    -6.45      -0.146      +10.2     n/a       36 (13)  156,075       signoff_04.rst
signoff_05          sign-off    -6.45      -0.146      +10.2     n/a       0 (15)   156,075       signoff_05.rst
signoff_06 (16)     sign-off    -6.45      -0.146      +10.2     n/a       0        156,075       signoff_06.rst
signoff_07 (18)     sign-off    -5.66      -0.122      +10.2     n/a       0        156,075       signoff_07.rst
signoff_08 (21)     sign-off    +1.3       0           +10.2     n/a       0        156,075       signoff_08.rst
signoff_09 (24)     sign-off    +1.3       0           +10.2     n/a       0        157,360 (25)  signoff_09.rst
signoff_10 (26)     sign-off    +1.3       0           +10.2     n/a       0        157,363 (25)  signoff_10.rst
eco_02 (27)         gate ECO    +4.8       0           +10.2     0 (12)    0        156,075       eco_02.rst
signoff_11 (28)     sign-off    +3.9       0           +10.2     n/a       0        157,521 (25)  signoff_11.rst
signoff_12 (29)     sign-off    +3.9       0           +10.2     n/a       0        157,521 (25)  signoff_12.rst
signoff_13 (30)     sign-off    +1.3       0           +10.2     n/a       0        156,029       signoff_13.rst
==================  ==========  =========  ==========  ========  ========  =======  ============  ============================

(1) Ideal clocks, wires by fan-out, before any repair.
(2) Overflowing edges of a trial global route.
(3) Synthesized cells of the netlist placed, before the CNU was trimmed.
(4) The synthesized netlist that the run read, during the second RTL timing round.
(5) 313 edges over the adjusted capacity, none short of free tracks.
(6) An RTL change that was not kept.
(7) Gcell edges over the adjusted capacity, one of them short of free tracks.
(8) Router violations in the layout flow; the sign-off DRC had not ended.
(9) 485 gcell edges over the adjusted capacity at global route, all with free tracks.
(10) 143 gcell edges over the adjusted capacity at global route, 116 after its repair, all with free tracks.
(11) DRC markers in 256 of 1,276 windows, all inside the memories' abstract; the run was stopped before its last checks.
(12) 108 gcell edges over the adjusted capacity at global route, 102 after its repair, all with free tracks.
(13) The same markers as signoff_03, inside the memories' abstract; the checks were judged in five runs, and some were stopped first.
(14) Four ECO trials on the routing of route 10, none kept; the figures of the best (trial a).
(15) No failing rule with the memories streamed as empty cells (run 2 of the record); the whole run read the earlier GDS with their abstract and found the 36 markers of signoff_03 inside it. The whole run was stopped before IR, clocks, goals and record ended; routing passed in a side run.
(16) The whole run again, started first; stopped at the landing limit before clocks, routing and record, since its heavy sessions run one at a time. IR drop is open: VDD 5.01% and VSS 4.57% against 3%.
(17) Route 10 with wider M8 and M9 straps laid after routing; no cell or signal wire changed. Five useful-skew trials in the same record were not kept.
(18) Route 12 judged in groups side by side; DRC, LVS, grid, power and electrical pass; IR, clocks, routing, gate simulation and mutants were not judged before the landing limit (reasons in the record).
(19) Route 12's routing; the ECO stage lays the straps before its repair and ends with the router's routed repair.
(20) As route 13, with 701 hold buffers taken off ends short of setup before the routed repair.
(21) Route 14 judged in groups side by side; slack, electrical, corners, DRC, LVS, grid, power and IR pass; clocks and routing had not ended at the landing limit, and gate simulation was not run (reasons in the record).
(22) The mended RTL synthesized and laid out anew with route 14's scripts, before the ECO stage; not kept.
(23) The A0 repairs as 172 cells on route 14's final database; the cells are those of route 14's synthesis.
(24) The repaired tile (ECO 01) judged in groups, in two forms of the ECO with the same geometry; slack, electrical, parasitics, power, IR, DRC, LVS, frozen, rtl and equiv pass; clocks, routing and gate simulation were not completed (reasons in the record).
(25) The repaired RTL synthesized, as the sign-off counts it; the layout is route 14's with the ECO's cells.
(26) The repaired tile (ECO 01) in one whole run, on a layout rebuilt from an empty build folder: SIGNOFF OPEN, every check passing but the port skew of clk at FF (34.6 ps against 33.9 ps, five output registers on one clock leaf).
(27) ECO 01 with the ring reset synchronized in both directions and the three clock leaves of the late output registers upsized; the layout timer's figures.
(28) ECO 02 in one whole run: every item of every check passes, and the clocks check fails only on the port skew's pending row, which nothing failed under any more (removed after the run); the verdict was SIGNOFF FAIL.
(29) ECO 02 in one whole run with no pending row: SIGNOFF PASS. The checks that read the bench passed again after a ninth bench run was added.
(30) Revision A0 as frozen (route 14), named ldpc_tile-a0, in one whole run: SIGNOFF OPEN, every check passing but the port skew of clk at FF (34.6 ps against 33.9 ps, five output registers on one clock leaf), which signoff/pending lists. Cells: the frozen RTL synthesized, as the sign-off counts it.
