Route 11: four ECO trials on the route 10 routing, none kept
============================================================

Runs: the ECO stage (``flow/ldpc_tile/eco.tcl``) with one change each, on
the routed database of route 10 (``5_2_route``, flow of commit
``3396557``, RTL frozen at ``0dcd585``), at 4 threads in a scratch folder,
271 to 366 s and 6.7 to 7.3 GB each. Figures are from the layout timer on
extracted wires; slack in ps at SS for setup and FF for hold. None of the
changes is in the flow.

Cause
-----

Sign-off 04 read -6.45 ps at func SS on 70 endpoints, 67 of them from the
loader's ``write_word[0]`` and ``write_word[1]`` into the edge memory's
input stage (``u_edge_mem.macro_wdata_q``). The layout timer reads the same
paths at -3.5 ps after the ECO. Read on route 10's final database, the worst
path has:

* a launch clock at 582.1 ps: the loader's control registers (25 on
  ``clkbuf_leaf_227_clk``, a BUFx4 of 61.6 ps behind a BUFx8 of 40.6 ps)
  sit two buffers below the leaf that clocks the loader's clock gates;
* a capture clock at 516.4 ps at the input stage, 66 ps earlier;
* about 250 ps of inverters (INVx6 to INVx13) that carry the select across
  the die to the input stage of each memory group, and two hold buffers at
  the endpoint.

The register that starts these paths has 170 ps of setup to spare at its
own inputs and 52 to 72 ps of hold on the paths that it starts.

Trials
------

=====  ===========================================================  ========  ===========  =======
trial  change in the ECO                                            setup     TNS (ns)     hold
=====  ===========================================================  ========  ===========  =======
ref    route 10 (``runs/route_10.rst``)                             -3.5      -0.044       +10.2
a      setup margin 10 ps in the repair, and a second setup and     -3.5      -0.014       +10.2
       hold round after routing whenever setup is under 5 ps
b      registers that launch failing paths take their clock from    -13.6     -0.099       +10.2
       the input net of their leaf buffer (one buffer earlier)
       where their input slack is over twice that buffer's delay
       plus 20 ps and their hold slack over its delay plus 10 ps:
       3 moved
c      as b, with hold slack down to the buffer's delay less 30 ps  -9.8      -0.095       +10.2
       (the hold repair mends the rest): 17 moved
d      slow leaf buffers (over 45 ps) ahead of registers that       -5.7      -0.061       +10.2
       launch failing paths take the next size where every
       register on them has 60 ps of setup at its inputs: 10
       BUFx4 to BUFx6f
=====  ===========================================================  ========  ===========  =======

* a: the repair reached -3.4 ps before the second round and could not pass
  the loader's paths with the cells it may change; the second round took
  TNS from -0.044 to -0.014 ns over 4,273 rerouted nets.
* b: ``write_word[0]`` moved 58.0 ps earlier, ``write_word[1]`` stayed (hold
  52.7 ps against a 58.7 ps step), and its paths, rebuilt by the repair,
  became the worst at -13.6 ps.
* c: both words moved, and ``write_buffer$_SDFFE_PP0P_``, on the same leaf
  and left there, launched the worst path (-9.8 ps) into the same input
  stage.
* d: the larger leaf buffer loaded its parent more, and the loader's
  registers launched at 597.4 ps, 15 ps later than before.

Verdict
-------

No clock-tree move inside the ECO recovers these paths: the loader's
select drives the input stage of every memory group, across the die, from
one place, and every register of the loader is one of its launchers. A
register stage on that select near each memory group (an RTL change that
sign-off 04's slack report asks for) remains the fix. The flow stays as
route 10.
