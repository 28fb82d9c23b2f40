Trial clock tree and global route of the first placement
========================================================

The first placement (place-base.rst, commit b15578f) was taken through clock
tree synthesis and global routing with every timing repair skipped
(``POST_CTS_TCL`` empty, ``SKIP_INCREMENTAL_REPAIR=1``, four to six threads),
to see how the back end copes with the block's size before the timing work
lands. Its timing figures mean nothing, since the RTL was 4.4 ns short.

Clock tree
----------

The tree built in 230 s. The tree builder put the twenty SRAM clock pins on
a macro tree of their own and the registers on ``clk_core_regs``, with the
gated branches (the result buffer's 1,536 flops, each tracker's 533, the
register file's 386) balanced behind their clock gates::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 20 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1987 sinks.
    [INFO CTS-0010]  Clock net "u_result.gated_clk" has 1536 sinks.

Global route
------------

With the global-route adjustments of flow/fastroute.tcl (0.65, 0.5, 0.15 and
0.15 on Metal2 to Metal5), 148,599 nets routed in 820 s with 45 overflows
left after 30 congestion iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          253060        164567           65.03%             0 /  1 /  2
    Metal3          471209        334982           71.09%             1 /  0 / 10
    Metal5          678511        273467           40.30%             1 /  0 / 33
    Total          2020674        981429           48.57%             2 /  1 / 45

The first attempt stopped there with GRT-0116. The second allowed congestion
in the main call, but the flow's later incremental route (after power
recovery) does not take that flag and stopped with the same error, so no
detailed route was run.

Diagnosis
---------

The overflow is small and sits on Metal5 and Metal3, the horizontal layers:
Metal5 is the only layer over the SRAMs and carries the power stripes, and
Metal3 is derated by half. The placement was 68.6% full. The next routed run
starts from the pipelined RTL, whose placement is about 67% full, and should
give Metal3 a smaller adjustment or the placer a lower density before it
allows any congestion.

What was not run
----------------

Detailed routing, antenna repair, fill, GDS and sign-off were not reached.
