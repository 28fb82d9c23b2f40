Clock tree with port register leaves
====================================

The first signed-off base revision met port skew only through the ECO. Its
tree was the stock builder's (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE``
100) over every ungated register. The west sample registers sat on a leaf at
39 x 1,130 um whose parent stood at 607 x 578 um, so sign-off read 1.058 ns of
port skew on the one-round ECO database, and the ECO's clock rule split that
net to bring it to 0.431 ns (limit 0.5).

Cause and fix
-------------

The builder clusters registers by place alone and hangs each cluster on the
nearest tip of its H-tree. The west port registers stand in a column along the
west edge, above and below the table SRAM cluster, where the H-tree has no
tips, so their leaf wires ran up to 1,100 um. The tree script now gives the
port registers leaves of their own:

- ``flow/cts_pre.tcl`` finds the registers on ``clk_core`` that read a
  ``west_``, ``seq_`` or ``east_`` input or drive a ``seq_`` or ``east_``
  output, splits the west ones at the middle of the table cluster, and builds
  a small tree of ``sg13g2_buf_16`` over each group (at most eight loads a
  buffer, each buffer at the center of its loads). The builder then balances
  the other registers as before.
- ``flow/cts_post.tcl`` hangs the SRAM clocks about 1 ns early as before
  (design review R13). It then measures each port group's own delay and tries
  the nearest tree points that leave that much time, keeping the one that
  brings the group's registers closest to the mean arrival of all registers.
  It reports every register on a port path, gated ones too, against the mean
  of its clock at the slow and fast corners.

``clk_csr`` has 88 registers, all beside their pins at the south edge, and
the builder's tree over them already keeps the 84 on port paths within
0.047 ns of the mean, so it is left to the builder.

Figures at the tree stage
-------------------------

Both trees were built on the same placed database (stage inputs of commit
fd0d8f1) at the slow and fast corners with placement parasitics, then the
SDC was read again and setup and hold repaired as in the flow. The old tree
was rebuilt from the scripts of commit 6b71093 with the new report added;
the new tree is ``make cts`` of commit 8480cd5.

.. list-table::
   :header-rows: 1

   * - figure (tree stage)
     - stock tree, 6b71093
     - port register leaves, 8480cd5
   * - mean register arrival, slow / fast corner
     - 2.770 / 1.397 ns
     - 2.690 / 1.323 ns
   * - worst port register from the mean, ``clk_core``, slow corner
     - +0.541 ns (``u_scheduler.sample[30]``)
     - -0.132 ns (``gen_port[3].u_tracker.locked``)
   * - worst port register from the mean, ``clk_core``, fast corner
     - +0.433 ns (``u_scheduler.sample[30]``)
     - +0.214 ns (``u_scheduler.sample[36]``)
   * - worst port register from the mean, ``clk_csr``, both corners
     - 0.047 ns
     - 0.047 ns
   * - SRAM clock lead over the register leaves, slow corner
     - 0.25 to 0.97 ns
     - 0.67 to 0.87 ns
   * - hold buffers after the tree
     - 305
     - 340
   * - setup buffers, setup WNS after the post-tree repair (0.2 ns margin)
     - 63, +0.201 ns
     - 85, +0.055 ns (two endpoints inside the margin)
   * - CTS stage time, eight threads
     - 6 min
     - 13 min

The port groups came out as follows (``make cts`` log)::

    cts: port group west_low, 33 registers under 6 buffers in 2 levels
    cts: port group west_high, 28 registers under 5 buffers in 2 levels
    cts: port group seq, 22 registers under 5 buffers in 2 levels
    cts: port group east, 80 registers under 19 buffers in 3 levels
    cts: port group west_low on clknet_4_0_0_clk_core_regs, own delay 0.312 ns, registers +0.058 ns from the leaves
    cts: port group west_high on clknet_2_3_2_clk_core_regs, own delay 0.525 ns, registers +0.118 ns from the leaves
    cts: port group seq on clknet_4_13_0_clk_core_regs, own delay 0.199 ns, registers +0.008 ns from the leaves
    cts: port group east on clknet_4_11_0_clk_core_regs, own delay 0.501 ns, registers +0.020 ns from the leaves
    cts: clk_core at the slow corner, 167 port registers, mean 2.690 ns, worst -0.132 ns at gen_port[3].u_tracker.locked$_DFFE_PN0P_
    cts: clk_core at the fast corner, 167 port registers, mean 1.323 ns, worst +0.214 ns at u_scheduler.sample[36]$_DFF_PN0_

The new tree costs 35 hold buffers and 0.15 ns of setup at the tree stage,
which global routing repaired (setup +0.001 ns, hold +0.051 ns, 0 overflow).
The west high group has no tree tip nearby with the time it needs, so its
root is fed over 1,182 um from ``clknet_2_3_2``. The trunk to the logic
regions is still the builder's H-tree.

On the routed tree alone
------------------------

``signoff run signoff/pce.toml --only clocks,slack -D variant=base`` on the
finished database of commit 8480cd5, before any ECO round, reads port skew
within the limit at every corner and mode::

    port_skew/func/slow_1p08V_125C/clk_core: 0.20069 ns (at most 0.5), u_scheduler.sample[47]$_DFF_PN0_/CLK
        at 2.351, mean 2.552; 0 of 185 port registers over
    port_skew/func/typ_1p20V_25C/clk_core: 0.12725 ns (at most 0.5)
    port_skew/func/fast_1p32V_m40C/clk_core: 0.10203 ns (at most 0.5)
    port_skew/func/slow_1p08V_125C/clk_csr: 0.026626 ns (at most 0.6)

The same check read 1.058 ns on the stock tree. Two other items failed
there and are left to the ECO, as before: one register clock pin at 167 ps
of slew at the typical corner (limit 150), on a leaf of the port 2 tracker's
gated tree, and setup at -1.381 ns, worst into the lane 2 clock gate's enable
from ``u_csr.u_register_file.enable`` (the stock tree's finished database
read -1.278 ns). Sign-off figures of the revision after its ECO are in
runs/route-base.rst.
