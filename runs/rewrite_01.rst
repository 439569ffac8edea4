Rewrite 01: one posterior map header, not kept
==============================================

Run: the landing check on a commit that replaced the three copies of the
posterior column-address map (lane, loader, unpacker) with one shared header,
``rtl/ldpc_post_map.vh``, in the lane's arithmetic form. The logic was
unchanged and every bench run passed.

================================  ===============  ===============
figure                            commit 04a4a8b   shared header
================================  ===============  ===============
synthesized cells                 155,917          157,313
placed WNS / TNS (SS)             -156.5 / -74.5   -165.6 / -74.0
after the tree WNS / TNS (SS)     -87.8 / -97.6    -140.7 / -186.7
hold after the tree (FF)          +5.0             +1.3
SLVT share                        17.7%            16.6%
hold buffers, share of area       1.04%            1.48%
================================  ===============  ===============

The table form in the loader and the unpacker maps to different cells than
the arithmetic form, and the placement that follows moves enough to cost
53 ps after the tree. The figures say how sensitive this layout still is: a
change that keeps every function moves the worst path by more than the
stage target allows. The rewrite was reverted, so the RTL equals commit
``04a4a8b`` again and its figures stand; the map stays written in three
units until the overflow paths are pipelined and the timing has margin.
