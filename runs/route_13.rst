Routes 13 and 14: straps first, a routed repair, and hold buffers off late ends
===============================================================================

Runs: ``make gds THREADS=8`` on commit ``0d13b1f`` (route 13) and on
commit ``70e3529`` (route 14), RTL frozen at ``0dcd585``. Every stage up to the routed database is that of route 10
and route 12. This machine rebuilt them from a clean build folder, and the
ECO stage of ``d4f607c`` then gave route 12's figures again (-5.8 ps,
TNS -0.233 ns, hold +10.2 ps), so the trials below start from the same
routing. Only the ECO stage changed. For route 13 it lays the M8 and M9 straps
first and ends with the router's routed repair
(``tools/eco_routed_repair.tcl``); for route 14 it also takes hold buffers
off the ends that are short of setup, before that repair. Route 14 is the
layout of ``runs/signoff_08.rst``.

Cause
-----

Sign-off 07 read -5.66 ps at func SS on 61 endpoints, led by the loader's
write word into the edge memory's input stage. Two things stood out on the
route 12 database.

* The straps went in after the ECO's repair and routing, so no repair saw
  their capacitance. They cost 2.3 ps of setup between route 10 and
  route 12, with no cell or signal wire changed.
* The worst path carries the select across the die through about 230 ps
  of inverters, one of them RVT (``INVx4_ASAP7_75t_R``, 46.5 ps), and
  the ECO's repair is held to a few cells at a time and routes once. After
  that routing, 42 to 65 endpoints were short by a few ps.

Trials
------

Each trial ran a copy of the ECO stage with one change on the routed
database, at 4 threads, 250 to 490 s each. Figures are from the layout
timer on extracted wires after fill; slack in ps at SS for setup and FF
for hold.

======  ============================================================  =======  =========  ======
trial   change in the ECO stage                                       setup    TNS (ns)   hold
======  ============================================================  =======  =========  ======
ref     route 12 (ECO of ``d4f607c``)                                 -5.8     -0.233     +10.2
a       hold buffers in front of late ends taken out before           stopped  n/a        n/a
        routing, hold repaired with those ends' nets closed to it
b       routed repair after the ECO's routing, straps still laid      -3.4     -0.092     +10.2
        after it
c2      straps first; after routing, 48 hold buffers in front of      -3.1     -0.017     +10.2
        the 42 late ends taken out, hold repaired as in a
d       straps first                                                  -2.9     -0.039     +10.2
e       straps first, routed repair                                   +0.3     0          +10.2
e2      as e, with a 5 ps setup aim (route 13)                        +4.3     0          +10.2
f       as e2, and before the routed repair each hold buffer that     +5.0     0          +10.2
        alone drives an end within 10 ps of setup comes out where
        the end holds by 15 ps without it (route 14)
g       as e, with a 10 ps setup aim                                  +5.3     0          +10.2
======  ============================================================  =======  =========  ======

* a: at the ECO's repair only two ends were short of setup, so it showed
  little and was stopped. It did show where the hold buffers come from: the
  short paths into the input stage start at the pipelines' lane registers
  and enter the write-data select by its other input. A first run of c
  stopped on an error of its own (output ports among the ends); c2 is that
  trial mended.
* b: the routed repair reached +0.4 ps before fill, and the straps laid
  afterwards took it to -3.4 ps.
* c2: moving the hold delay off the shared net gained up to 57 ps on an
  end, but the repair then had to buffer the lane data ahead of the
  select, and 14 of the 42 ends stayed late.
* d: the same repair and routing as route 12, with the straps in the
  extraction, ended 2.9 ps better.
* e and e2: each round of the routed repair resizes cells on late paths
  (809 in the first round of route 13, 344 of them to another threshold
  flavour), swaps pins (173) and adds buffers (5), routes the changed nets,
  extracts again and is kept only if it gains. Two rounds were kept and two
  undone for too little gain. The router's report of the wiring it leaves
  is empty.

e2 was taken first, as route 13. The 5 ps aim was meant to cover the gap
between this timer and sign-off's, which read 3 ps worse than this timer on
route 10 (sign-off 04) and 0.1 ps better on route 12 (sign-off 07).

Sign-off's first timing session on route 13 (func SS) read -0.1 ps. Its
five worst paths, from -0.1 to +2.4 ps, all run from the loader's
``write_word`` into ``u_edge_mem.macro_wdata_q`` and end through one or two
hold buffers (``BUFx2_ASAP7_75t_R``, about 28 ps each at SS) that drive the
end alone:

.. code-block:: text

   1.1412 v remap236872/Y (OAI21x1_ASAP7_75t_L)
   1.1715 v hold271354/Y (BUFx2_ASAP7_75t_R)
   1.1999 v hold272775/Y (BUFx2_ASAP7_75t_R)
   1.1999 v u_edge_mem.macro_wdata_q[3273]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -0.0001   slack (VIOLATED)

The layout timer read these paths about 4 ps better than sign-off, and its
own worst paths were the loader's paths without hold buffers. The buffers
were put in by the clock tree stage's hold repair; routed, those ends hold
by 43 to 55 ps at FF, far more than the 10 ps that the hold repair aims at.
f takes the buffer nearest the register off each such end where the end
still holds by 15 ps without it: 701 buffers, leaving the ends 19.6 to
56.1 ps of hold by the timer's estimate. The route 13 runs of sign-off were
stopped then (``runs/signoff_08.rst``), and f was taken as route 14. g shows
that a higher aim alone gains little.

Figures
-------

================================  ========  ========  ========  ============================
figure                            route 12  route 13  route 14  note
================================  ========  ========  ========  ============================
setup WNS (SS)                    -5.8      +4.3      +5.0      layout timer
setup TNS (ns)                    -0.233    0         0
hold WNS (FF)                     +10.2     +10.2     +10.2
pins over slew or load limits     0         0         0
placed cells                      255,620   255,544   254,868   without fill, taps and
                                                                memories
utilization                       71%       71%       71%
ECO stage                         181 s     278 s     276 s     8 threads; 6.8 to 7.7 GB
================================  ========  ========  ========  ============================

The sign-off's figures on route 14 are in ``runs/signoff_08.rst``.
``make picture_routed`` draws route 14's routed database, before the ECO;
``doc/layout.png`` now shows the repaired tile (``runs/route_15.rst``).
