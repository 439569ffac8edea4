Route 04 and 05: a window through the inner stacks, spread placement
====================================================================

Runs: ``make route`` on the RTL of commit ``04a4a8b`` with two floorplan
changes, each judged at global route (6 threads).

Route 02 left setup at -528.8 ps on global routes against -87.8 ps after the
tree. The worst paths were not deep: single two-pin nets with 40 um between
their pins had global routes of 240 to 390 um, and one such wire cost 368 ps.
The congestion report put 171 of 302 crowded gcell edges over the stack of
macros 8 to 11 and most of the rest over the stack of macros 4 to 7, the two
stacks between the lanes and the CNUs. Over a macro only M6 runs
horizontally, and the feed and return buses (about 1,300 and 1,700 nets
across the two stacks) met there with every macro's pin routes.

Route 04 split each inner stack into two pairs at the south and north edges
of the core, which opens a window of 96 um at the CNUs' height on every
layer. Route 05 then placed with routability on and a target density of 0.50
in place of 0.62, since the cells fill only about 40% of the room between the
macros.

================================  ===========  =============  ===========
figure                            route 02     route 04       route 05
================================  ===========  =============  ===========
setup WNS after the tree (SS)     -87.8        -70.3          -68.2
setup TNS after the tree (ns)     -97.6        -50.5          -65.6
setup WNS on global routes (SS)   -528.8       -374.5         -125.4
setup TNS on global routes (ns)   -1,028       -305           -132
gcell edges over adjusted cap.    313          794 (1 short)  24
utilisation after the tree        69%          69%            69%
================================  ===========  =============  ===========

With both changes the worst paths on global routes are logic again (a lane's
phase through the lane's write select into the macro input stage, -125.4
ps, and the loader's write word into the same stage, -112.0 ps), with no
wire over 25 fF. Those are the RTL's to fix. A second cost shows at global
route: register clock arrivals spread from 520 to 622 ps there, against 500
to 535 ps on the placement estimate, so the tree loses about 60 ps of skew
once its wires are routed.
