r23 readings on the layouts of r21
==================================

Starting point: commit d63699b, whose layouts are those of r21 (r22 built
the same DEF). Every run below is at 4 threads on this machine.

Readings on the layouts of r21
------------------------------

The clock-tree check (``make clock-tree`` and ``make clock-tree-revb``) on
the routed layouts of r21, every corner and mode; shift mode read the same
figures as functional mode::

    clk_core slow func: 9904 sinks, largest 3.328 ns at
      g_port[2].u_merge.byte_count[2]$_DFFE_PP_/CLK, smallest 2.913 ns,
      skew 0.416 ns                                            (revision A)
    clk_reg slow func: 87 sinks, largest 2.477 ns, smallest 2.308 ns,
      skew 0.169 ns
    clk_core fast func: largest 1.350 ns, smallest 1.110 ns, skew 0.240 ns
    clk_reg fast func: largest 0.993 ns, smallest 0.915 ns, skew 0.078 ns
    clk_core slow func: 11190 sinks, largest 3.593 ns at
      g_port[5].u_buffer.u_request.lookup_target[0][0]$_DFFE_PP0P_/CLK,
      smallest 3.028 ns, skew 0.566 ns                         (revision B)
    clk_reg slow func: 87 sinks, largest 3.309 ns, smallest 2.837 ns,
      skew 0.472 ns
    clk_core fast func: largest 1.450 ns, smallest 1.157 ns, skew 0.293 ns
    clk_reg fast func: largest 1.292 ns, smallest 1.109 ns, skew 0.183 ns

Revision A passes every corner and mode; revision B's clk_core misses the
3.5 ns insertion limit at ss.

The floorplan check (``--final``) on the same layouts lists the scan
chains: chains 0 to 6 hold 1,412 flops each in revision A and 1,595 or
1,596 in revision B, and chain 7 holds 87 in both.
