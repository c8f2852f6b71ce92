W1: first netlist switch test
=============================

The switch test (``make switch-test``) simulates the whole netlist with an SDF per corner, switches
each slot's glitch-free mux eight times between its two running word clocks, and measures every
high and low pulse at the glitch-free mux output (``u_slotN.u_clk_mux.u_nand_out/Y``) and at the
test mux output behind it (``u_slotN.u_test_mux.u_nand_out/Y``). No pulse may be shorter than
3.2 ns. W1 ran on two layouts before routing, with wires estimated from placement: the placed
design of run P5 at commit b958143, with the rate select forced at its register because the
unbuffered core clock of a placed design never brings the core out of reset, and a first clock-tree
database, with the select written through the configuration port.

Shortest high and low pulse in ns (slot 1 was within 0.4 ps of slot 0 at the mux and within 3.3 ps
at the test mux):

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - glitch-free mux
     - test mux
   * - placed (P5)
     - SS
     - 3.2072 / 3.2028
     - 3.1809 / 3.2291
   * - placed (P5)
     - TT
     - 3.2061 / 3.2039
     - 3.1916 / 3.2184
   * - placed (P5)
     - FF
     - 3.2057 / 3.2043
     - 3.1974 / 3.2126
   * - first clock tree
     - SS
     - 3.2072 / 3.2028
     - 3.1913 / 3.2187
   * - first clock tree
     - TT
     - 3.2062 / 3.2038
     - 3.1975 / 3.2125
   * - first clock tree
     - FF
     - 3.2057 / 3.2043
     - 3.2008 / 3.2092

Every switch completed (within 94 ns), no output went unknown, and each STATUS read gave the rate
that was written. The glitch-free mux output passed at every corner, with 2.8 ps to spare on the
low phase at SS. The test mux output failed at SS and TT.

Cause
-----

The test mux's output NAND2x1 drove a long wire: 15 ps at TT to the link registers on the placed
design and 13 ps to the tree's first buffer on the clock-tree database. Into that load the cell
rises 12 to 20 ps slower than it falls, so the high phase comes out short.

Fix
---

The clock tree stage now puts a feed buffer beside each test mux output (``link0_feed``,
``link1_feed``), and the NAND2 drives only that buffer. The core clock's test mux had such a
buffer from the start. The test on the routed layout with extracted wires is recorded with the
sign-off runs.

What was not checked
--------------------

- The simulator reports timing-check violations on the mux's first synchronizer stages, which
  sample the select asynchronously, by count only (232 on 106 instances at TT). They are expected
  there and do not corrupt the run.
- The SDF leaves out 1,442 arcs between the two outputs of full-adder cells and holds 114 set,
  reset and constant-input arcs at 0. None is on a mux path.
