Placement 02: after the first RTL timing round
==============================================

Run: ``make place`` on commit ``5b058b4`` (138,622 synthesized cells), same
floorplan and settings as placement 01, slow corner, ideal clocks.

The RTL round registered the lanes' macro requests a cycle ahead, gave every
CNU its own offset, masks and old-state registers, and replicated hold and
stop per lane group. Synthesis with ideal clocks moved from -177 ps to
-76 ps. The placed result moved the other way:

================================  ===========  ===========
figure                            place_01     place_02
================================  ===========  ===========
worst setup slack (ps)            -118.1       -164.2
total negative slack (ns)         -48.5        -58.1
failing endpoints                 1,373        1,037
================================  ===========  ===========

Failing endpoints by group (worst slack, count):

============================================================  =======  =====
group                                                         worst    count
============================================================  =======  =====
posterior macro pins ``u_edge_mem.g_post[*].u_ram.u_macro``   -164.2   574
unpacker sign capture ``u_out_unpack...word_sign``            -112.3   330
hazard hold ``u_meet_arb.hold``                               -105.3   12
CNU feed ``g_cnu[*].u_cnu.input_posterior`` (A / B)           -97.9    72
loader grant loop ``u_in_packer.u_loader``                    -76.2    5
============================================================  =======  =====

Worst path: ``u_pipe_b.g_lane[8].u_lane.write_select[0]`` fans out through a
five-buffer tree (262 ps) to the overflow macro's 256 data bits, then through
five AND-OR levels of the 16-lane overflow select to ``g_post[17]``
``wd_in[195]``, against the macro's 50 ps setup and 10% derate. Earlier placements of
near-identical netlists read between -109 and -291 ps on such paths, so a
single run says little about where the select lands.

Diagnosis: the remaining paths all end at a wide select in front of a macro
pin, or cross the die in one cycle (feed to CNU, hazard OR). After the clock
tree every register-to-macro path also loses the 50 ps by which the macros'
clocks lead (see ``cts_01.rst``), so these paths need registers at the
macro pins rather than a shorter select.

Fix, next: an input register stage at every posterior macro loaded with the
next cycle's selected request, the lane offering its word register's next
value; the unpacker capturing sign bits per macro; the lane registering its
feed group in phase 0; a per-column hazard compare.
