Bergamot-SDHC specification
===========================

Bergamot-SDHC is the dual-slot SD UHS-II host controller of the camera SoC. It takes register
writes and reads as packets from the configuration NoC, walks each slot's ADMA3 descriptor chains
in memory over a 128-bit AXI4 master, and moves the data to and from the cards over two lanes of
10-bit symbols per slot. We build it as one flat level, ``bergamot_sdhc``, on ASAP7 at 1.066 GHz,
with about 50,000 placed cells and nine SRAM macros. Each slot's link logic runs on a word clock
that a glitch-free mux takes from one of two PHY clocks, 156 MHz at full rate and 78 MHz at half
rate.

The ports, registers, link framing and descriptors are specified in ``interface.rst``.

Data flow
---------

A transfer starts with a register write that points a slot's ADMA engine at an integrated
descriptor chain.

- The ADMA fetches descriptors over AXI into the shared descriptor SRAM, loads the SD command of
  each command descriptor set into the link layer, and hands the data descriptors to the AXI
  master.
- Writing to the card, the AXI master reads memory into the slot's data buffer at one 128-bit beat
  per core clock. When a whole window (up to sixteen 512-byte blocks) is in the buffer, the core
  side of the link builds its data packets (header, payload, CRC-16) and writes them byte by byte
  into the TX lane FIFOs, at most one entry per FIFO every other core clock. The window's first
  SOP entry carries a window-start tag and its last EOP entry a window-end tag. The link side holds
  at the first entry until the card grants the window, sends the window, and returns to idle at
  the tagged EOP.
- Reading from the card, the link side decodes the received symbols, passes packet bytes through
  the RX lane FIFOs, and the core side checks each packet and writes its payload into the data
  buffer, from which the AXI master writes it to memory.
- Commands are wrapped with their CRC7 into command packets by a builder of their own and pass
  through the command FIFO, and the card's response packets are parsed on the core side. A command
  without data is also taken during a data phase, when nothing else is being built and no response
  is awaited. A command with data is taken only while the link is idle.

Units
-----

One module per file. Everything runs on the core clock except the link-side units.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - unit
     - instances
     - domain
     - job
   * - ``sdhc_regs``
     - 1
     - core
     - configuration packet decoder, register file, return channel, interrupts
   * - ``sdhc_adma``
     - 2
     - core
     - ADMA3 walker for integrated, command and data descriptors, with prefetch
   * - ``sdhc_desc_buf``
     - 1
     - core
     - 128x64 descriptor SRAM (64 words per slot), a staging FIFO that takes AXI fill beats at one
       per clock, and a three-way arbiter
   * - ``sdhc_axi_master``
     - 1
     - core
     - 128-bit AXI4 master serving both slots' data and descriptor traffic
   * - ``sdhc_slot``
     - 2
     - both
     - one slot: clock muxes, link reset, clock gates and the units below
   * - ``sdhc_data_buf``
     - 2
     - core
     - 8 KB buffer in two single-port 128-bit banks interleaved by bit 0 of the 16-byte word
       address
   * - ``sdhc_link_core``
     - 2
     - core
     - packet build and parse, CRC-16 and CRC7, command builder, response parsing, window
       accounting, abort handshake
   * - ``sdhc_link_phy``
     - 2
     - link
     - 8b/10b coding per lane, TX framer with the transmit window count and the one pending grant,
       RX delimiting, flow-control message detection, half-duplex direction switching
   * - ``sdhc_lane_fifo``
     - 10
     - both
     - Gray-pointer FIFO: per slot one per lane and direction (``LANE_FIFO_DEPTH`` entries of 11
       bits) and the command FIFO ``u_cmd_fifo`` (16 entries of 19 bits)
   * - wrappers
     -
     -
     - ``sdhc_sram_256x64``, ``sdhc_sram_128x64``, ``sdhc_clock_gate``, ``sdhc_sync``,
       ``sdhc_reset_sync``, ``sdhc_clock_mux_gf``, ``sdhc_clock_mux_test``

Kit cells appear only inside the wrappers. The FIFO follows the asynchronous FIFO of "Research and
Design of a USB Device Interface" (chapter 3, figures 3-12 to 3-15). Its pointers are binary with
an extra wrap bit and cross in Gray code, each through two synchronizer flops. The full and empty
flags are registered from the next pointers, which errs on the safe side, and read data comes
straight from the flop array. A write while full or a read while empty is ignored.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (port and SDC name)
     - period
     - setup / hold uncertainty
     - reaches
   * - ``core_clk``
     - 0.938 ns
     - 30 / 10 ps
     - core domain, through its test mux
   * - ``phy0_clk_full``, ``phy1_clk_full``
     - 6.410 ns
     - 130 / 10 ps
     - slot link domain, through the glitch-free mux and the test mux
   * - ``phy0_clk_half``, ``phy1_clk_half``
     - 12.820 ns
     - 130 / 10 ps
     - as above
   * - ``scan_clk``
     - 10.0 ns
     - 130 / 10 ps
     - every domain through the test muxes, shift only

All five sources are asynchronous to each other. The two PHY clocks of a slot come from the PHY's
dividers, and the PHY's parallel interface is timed to whichever one matches its rate.

Each slot's ``sdhc_clock_mux_gf`` is the two-leg glitch-free mux. The select (``CTRL.RATE_FULL``)
comes from a core register. Each leg passes it through two flops on its own source clock, the second
on the falling edge, and a leg may turn on only after the other leg's enable has dropped. The output
is a NAND2 of the two legs' NAND2 gates, all ``NAND2x1_ASAP7_75t_R`` with equal loads and fixed
against resizing. The leg flops are kit cells, ``DFFHQNx1`` for the first stage and ``DFFLQNx1`` for
the falling-edge second stage, and have no reset. Once the select is defined they settle within two
cycles of each source clock, and the link domain's own reset is held until its clock has run for two
cycles (see Resets). Each leg's enable comes back to the core through a synchronizer. The
full-rate leg's is ``STATUS.RATE_IS_FULL``, and from release 1.2 both hold the switch window open
(see Rate switch window).

The switch test allows no pulse under 3.2 ns at the mux output, and the full-rate half period is
3.205 ns. The mux may therefore distort the duty cycle by at most 5 ps at any corner. Non-inverting
kit gates fall up to 10 ps slower than they rise at SS, which is why both muxes are built from
matched NAND2 stages.

The netlist switch test runs the routed netlist with its SDF at SS, TT and FF. Each half-rate
source runs at exactly twice the full-rate period, and its edge is swept against the full-rate
edge in 16 steps of 0.40 ns over one full-rate period, one simulation per step. In each step both
slots switch eight times each way. Every switch is a CTRL write launched so that the select reaches
the leg synchronizers in a planned quarter of both legs' cycles, and the run fails if any quarter
of either leg stays without a select. The figure is the shortest pulse at the glitch-free and test
mux outputs over all steps, and the shortest pulse at one link register's clock pin is reported
for information.

A switch is complete when the new leg alone is on. From the CTRL write that takes no more than 9.6
ns for the old leg to drop (a full-rate cycle and a half) and 19.2 ns for the new one to come on (a
half-rate cycle and a half), or the other way round. RATE_IS_FULL follows the full-rate leg's
enable, so after a switch to half rate it reads 0 up to 19.2 ns before the half-rate leg is on. A
second change of RATE_FULL inside that time can turn the full-rate leg on again while the half-rate
leg is still coming on, and both legs then pass their clocks at once. With the half-rate edge 3.6 to
6.0 ns after the full-rate one, a full-to-half switch written back 5.6 to 18.8 ns after the first
write gives low pulses of 0.4 to 2.8 ns at the mux output, as worked by hand and simulated on the
routed netlist of release 1.0 at SS (``make switch-reversal-probe``, run R9c). The other order gives
none. Release 1.0 left this to a software rule. From release 1.1 the register file refuses such a
write, as described next.

Rate switch window
~~~~~~~~~~~~~~~~~~

A CTRL write that changes RATE_FULL while a switch of that slot is in progress is answered SLVERR
and leaves CTRL unchanged (``interface.rst``, Rate switch). The switch is taken to be in progress
from the clock in which RATE_FULL changes until 64 core clocks have passed and both legs of the mux
match RATE_FULL, the selected leg on and the other off. STATUS.RATE_SWITCHING shows it.

The count must cover the whole handshake with running clocks. A first stage that samples its
request as it changes can resolve to the old value, and then takes the change one cycle later.
Counting that cycle for both legs, the worst case at SS is the following.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - full to half (ns)
     - half to full (ns)
   * - select from the CTRL register to both legs' first stages (crossing bound)
     - 0.94
     - 0.94
   * - old leg's first stage, one more cycle if it resolves late
     - 12.82
     - 25.64
   * - old leg's second stage, next falling edge
     - 3.21
     - 6.41
   * - new leg's first stage, one more cycle if it resolves late
     - 25.64
     - 12.82
   * - new leg's second stage, next falling edge
     - 6.41
     - 3.21
   * - leg flop clock to output and the NAND2 stages to the enable's use
     - 0.50
     - 0.50
   * - total
     - 49.52
     - 49.52

Both orders come to 2.5 cycles of each source plus 1.44 ns, or 49.5 ns. We take 64 core clocks
(60.0 ns), which leaves 10.5 ns, so the count still covers sources that run up to 21% slower than
their nominal 156 and 78 MHz. A 6-bit counter holds it. The old leg's stages have settled before
the new leg comes on, because the new leg waits for the old leg's enable to drop, so the end of the
handshake is also the point at which a reversal is safe.

Each leg's enable reaches the register file through a two-flop synchronizer in the core domain
and one register, so the core sees a leg three or four core clocks after it changes. Release 1.1
watched the full-rate leg only (RATE_IS_FULL), which after a switch to half rate reads 0 once the
full-rate leg is off, while the half-rate leg is still coming on (19.2 ns later with clean
resolution, 32.1 ns with a late one). With a running half-rate source the count covered that gap,
but a stopped one closed the window after 64 clocks. Release 1.2 adds the half-rate leg's enable,
so the window stays open until the new leg is on and the old one off, however long that takes.

A source can stop at any point of the handshake. The table gives each point for a switch from
source A (the old leg) to source B (the new leg), in either direction.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - source stopped
     - window
     - when it runs again
   * - A, before its leg's second stage has dropped the enable
     - open, the old leg is on and passes the stopped clock
     - the handshake goes on and the switch completes
   * - A, after its leg is off
     - B's leg comes on without A, and the window ends as with running clocks
     - nothing happens, since A's stages hold the dropped request
   * - B, before its leg's first stage has taken the request
     - open, the new leg is off and the mux gives no clock
     - the first stage takes the request and the switch completes
   * - B, stopped high between its leg's first stage (rising edge) and second stage (falling edge)
     - open, the new leg is off and the mux gives no clock. Release 1.1 ended the window here
       after 64 clocks in a switch to half rate, and accepted a change back
     - the falling edge turns the new leg on and the switch completes. In release 1.1, after a
       change back, this falling edge turned the half-rate leg on beside the full-rate leg for up
       to one half-rate cycle
   * - B, after its leg is on
     - ends as with running clocks, the switch being complete
     - nothing happens

A change back is refused in every open case, so a request held in a first stage is always taken to
the end before the other leg can be asked for again. The running-clock derivation above is
unchanged, since the leg condition only lengthens the window.

A core reset returns RATE_FULL to 1 without waiting for the window, so a switch to half rate can be
turned back in progress. The link domains are then in reset, and the register file cannot avoid it
without keeping RATE_FULL through the reset, which would change the reset values of release 1.0.
In the fourth case above, with B the half-rate source, the full-rate leg comes back on while the
half-rate leg's first stage still holds the request, and when B restarts both legs can be on for up
to one half-rate cycle, after the link domain has left its reset. The mux has no reset and its
cells are kept, so the integration notes ask for both word clocks to run through a core reset.

Release 1.1 confined the change to ``sdhc_regs``: a copy of RATE_FULL from the previous clock, the
two counters, and the refusal and STATUS terms, 14 flops in the core domain and on the core scan
chains. Release 1.2 adds, per slot, ``u_sync_rate_is_half`` beside ``u_sync_rate_is_full`` in
``sdhc_slot`` and a register of its output in ``sdhc_regs``, 6 flops on the core scan chains
(the port gate of Resets adds two more, off the chains). The mux cells are unchanged. Each leg's enable now drives a synchronizer as well as its NAND2 leg and the other leg's
request gate, so the two enables carry equal loads.

The netlist switch test keeps its sweep of single switches, and a second sweep adds a reversal
write at every core period from the first write to past the end of the window, both orders, both
slots, in all 16 phase steps at SS, TT and FF. It must find no pulse under 3.2 ns on release 1.1,
and it must find the short pulses on release 1.0 (run R12, ``runs/r12_rate_switch_eco.rst``). A
third sweep stops the half-rate source in a switch to half rate between its leg's two stages, tries
the change back, and restarts the source, in all 16 phase steps for both slots. It must find no
pulse under 3.2 ns on release 1.2, and it must find the short pulses on release 1.1.

``sdhc_clock_mux_test`` follows every functional clock and selects ``scan_clk`` when ``test_mode``
is 1. It is built the same way from NAND2 cells, with an inverter on ``test_mode``, which is static
in each mode. Shift does not depend on the state of a glitch-free mux.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks defined
     - case analysis
   * - ``func_full`` (main)
     - core and all four PHY clocks
     - ``test_mode`` 0, ``scan_en`` 0, both glitch-free muxes pass the full-rate clock
   * - ``func_half``
     - core and all four PHY clocks
     - ``test_mode`` 0, ``scan_en`` 0, both muxes pass the half-rate clock
   * - ``scan_shift``
     - ``scan_clk``, and the four PHY clocks for the muxes' leg flops only
     - ``test_mode`` 1, scan enable 1 on the scan flops' SE pins, clock-gate test enables left free

The slots share no timed paths, so the two rate modes also cover slots that run at different rates.
The only timed paths between a mux's two sources are its own select synchronizers. Paths between the
core and a link domain go only through the lane FIFOs and named ``sdhc_sync`` instances. Each such
crossing is bounded by ``set_max_delay -ignore_clock_latency`` to one core period, with
``set_false_path -hold``. In ``scan_shift`` the select register runs on ``scan_clk``, and its
crossing into the PHY clocks gets the same bound. We use no clock groups and no blanket false
paths.

In ``scan_shift`` every functional port is timed against ``scan_clk``. The PHY clocks are defined
only because they clock the mux leg flops.

Resets
------

Each of ``core_rst_n``, ``phy0_rst_n`` and ``phy1_rst_n`` is asserted asynchronously and released
through ``sdhc_reset_sync`` (two flops) in its own domain. Behind it the reset is synchronous. The
core reset passes two more register stages, with one copy for the west half (link-core and buffer
zones) and one for the east half (NoC zone), so both ends leave reset in the same clock. A link
reset has one stage after its synchronizer. Its asynchronous input is ``phyN_rst_n AND core_rst_n``.
When ``test_mode`` is 1 each synchronizer passes its pin straight through. Flops use synchronous
reset because ASAP7 has no scan flop with an asynchronous reset.

The port handshakes (``cfg_req_ready``, ``cfg_rsp_valid``, the AXI valids and readies) are gated by
the pin itself, by a copy of the reset synchronizer placed beside the east ports (``u_port_rst``)
and by both stages of the east pipeline. The core's own synchronizer sits mid-strip, behind about
475 ps of the reset pin's buffer tree, which left the path from the pin through it to the ports
378 ps short in the first ECO layout (run R13). A pulse of at least one core clock period clears
both copies, and the integration notes ask for that. A narrower pulse can reach one copy and not
the other through the reset tree, and the ports and the logic behind them then disagree (review
item W4). At the release the copies can differ by one clock, and the pipeline, which follows the
core's copy, keeps the ports closed for longer than that. The gate opens at the fourth rising edge
after the edge at which the core's copy takes the release, the first or second edge after the pin
rises, as the logic behind the ports leaves reset, and is closed from the assertion on. The gated
registers still hold their reset values, so the first handshake comes at the sixth or seventh edge
after the pin rises. A pulse shorter than the synchronizer and the pipeline therefore cannot let
a transfer in just before the logic behind the port is reset, which release 1.1, gated by the pin
alone, allowed for pulses of one and two clocks (review item V5). The west pipeline equals the
east one clock for clock, so it needs no term of its own.

The core side of a slot is reset by the core reset of its region OR the link's reset flag brought
into the core domain through an ``sdhc_sync``, with no register after the OR, so the reset depth
stays equal in every region. Each clock gate is held open while its own domain is in reset, so
the registers behind it see their synchronous reset. The link gate is enabled by the synchronized
ENABLE OR the link reset, and the buffer gate by a register of ENABLE OR the slot reset.

Because the release of a link reset waits for the link clock, a link domain sees at least two
clocks of reset after the glitch-free mux has settled, as long as the reset is still asserted when
the mux settles. A core reset of a few clocks in the middle of a rate switch can be released on the
clocks that the mux passes while it settles, so the integration notes ask for at least 64 core
clocks there.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset asserted alone
     - effect
   * - ``core_rst_n``
     - Every core register returns to its reset value, and both link domains are reset with it.
       ``cfg_req_ready``, ``cfg_rsp_valid``, the AXI valids, ``m_axi_rready`` and
       ``m_axi_bready`` are gated low from the moment it is asserted until the reset has left the
       pipeline. Nothing is offered or accepted in that time. After release ``cfg_req_ready`` depends only on the core
       reset. A slot answers START and CMD with SLVERR until its link is out of reset. The NoC
       router port must be reset with ``core_rst_n``, since open AXI bursts are lost.
   * - ``phyN_rst_n``
     - Link domain N is reset, and slot N's core side (link core, core side of its FIFOs, ADMA N,
       data buffer N pointers) is held in reset until the link's ready flag has crossed back. The
       flag is taken from the reset synchronizer's output, so a link whose word clocks are stopped
       stays not ready after a core reset. A busy
       ADMA ends with ``INT_STATUS.ABORTED``, which the register file sets because the ADMA is
       held in reset. The AXI master keeps its own per-slot counts, cancels the slot's requests
       that are not yet on the bus, drops the slot's returning read data and completes its open
       write bursts, with ``WSTRB`` zero on the beats that the buffer did not supply.
       ``STATUS.LINK_READY`` is 0, START and CMD are answered SLVERR, and
       ``INT_STATUS.LINK_RESET`` is set when the link is ready again, except at the first link-up
       after a core reset. The slot's registers keep their values. The other slot runs on
       undisturbed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - count
     - size (um)
     - use
   * - ``u_slotN/u_buf/u_bankB_{lo,hi}``
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - per slot two banks of two macros side by side, 512 x 128 bits = 8 KB
   * - ``u_desc_buf/u_sram``
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 32 descriptors of two words per slot, slot N in rows 64N to 64N+63

Both macros are single-port, with typical-only Liberty (218 ps clock to output, 50 ps setup and
hold), so paths to and from them carry the 10% derate and the figures that rest on them are
estimates. The kit ships no model for ``fakeram7_128x64``, and its ``fakeram_256x64`` model ORs a
write into the old word. We therefore keep our own models of both in ``models/`` and keep the
kit's out of all file lists. In our models a write replaces the word and returns the old word on
``rd_out``, and the output holds while ``ce_in`` is 0. SRAM outputs are registered in the wrappers
before any logic, and the wrapper's output register loads only in the clock after a read.

A data buffer word address (0 to 511) selects bank 0 or 1 by its bit 0 and the row by bits 8 to 1.
The AXI side has priority. Because consecutive words alternate banks, the link side waits at most
one clock. The AXI side's and the link side's ring pointers are on the same bank exactly when the
buffer count is even. AXI pushes reach the buffer through a register slice beside the banks, which
delays the count by one clock. A 256-beat AXI burst into one bank would otherwise hold the link side
for 240 ns, against 51 ns of reserve in a depth-8 FIFO at full rate.

Link budgets
------------

Grant latency
~~~~~~~~~~~~~

In full duplex the latency from a flow-control grant (FCRDY) at ``phyN_rx_sym1`` to the window's
first SOP at ``phyN_tx_sym0`` must be at most 8 word clocks when nothing contends for the TX lane.
The bound means that a window's first entries must already wait in the TX FIFO. The grant
detection, the pending grant, the window count and the framer start therefore all sit in the link
domain.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - clock
     - where the grant, then the SOP, is held
   * - 0
     - at ``phyN_rx_sym1``
   * - 1
     - RX input register
   * - 2
     - decode register
   * - 3
     - FC detect register. The framer start logic reads it together with the pending grant, takes
       the grant and starts the window. The pending grant and the window count are written at the
       end of this clock.
   * - 4
     - framer start register (the framer is in the window)
   * - 5
     - FIFO read and encode register, SOP
   * - 6
     - TX output register, SOP at ``phyN_tx_sym0``

That is six clocks, two under the bound. Without the bypass from the FC detect register the latency
would be seven. A command packet, an FCRDY owed to the card or a window still being sent is
contention and delays the start. A grant that the framer takes in the clock in which the FC detect
register holds it is not also kept as pending. A new grant arriving in the clock in which the
pending one is taken becomes the pending grant.

The framer sends IDL in clock 3, while it takes the grant, so every window and every command packet
started from idle is preceded by one IDL, and back-to-back windows are separated by one. The idle
clock lies inside the six.

Throughput
~~~~~~~~~~

A slot puts one symbol per lane on the wire in every word clock of a window, because the packets of
a window follow each other with no idle symbol. We count each symbol as one byte of line rate, with
framing and CRC included. In half duplex at 156 MHz both lanes carry one direction, which gives
2 x 156 M = 312 MB/s within a window. In full duplex each direction has one lane, 156 MB/s. Half
rate halves both.

For information, a full window in half duplex takes 16 x 261 = 4,176 word clocks (SOP and EOP one
clock each, 518 header, payload and CRC bytes in 259 clocks) after its IDL, which carries 8 KB of
payload at 306 MB/s. The flow-control exchange and the direction switches between windows lower the
payload rate further. The workload run reports both.

Both slots together need 0.62 GB/s of the AXI port's 17.1 GB/s (16 bytes at 1.066 GHz). A data
buffer access moves 16 bytes and the link side needs at most 2 bytes per word clock, so the link
side uses a bank in at most one core clock of 54.

Lane FIFO depth
~~~~~~~~~~~~~~~

``LANE_FIFO_DEPTH`` is 8, 16 or 32. Gray pointers need a power of two, and any other value stops
elaboration. The eight lane FIFOs hold 8 x depth x 11 bits. We set the depth to 16, the value that
comes nearest 50,000 placed cells, from a synthesis at each depth (run S1).

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - area with macros (um2)
   * - 8
     - 37,617
     - 10,780
     - 11,653
   * - 16
     - 40,429
     - 11,484
     - 12,067
   * - 32
     - 45,542
     - 12,828
     - 12,808

Each step of depth adds the storage flops, their read multiplexers and a pointer bit, 2,812 cells
from 8 to 16 and 5,113 from 16 to 32. The first placement at depth 16 had 43,624 cells (run P1).
The clock trees, hold buffers and repair add 8 to 15% on this kit, which puts depth 16 at about
47,000 to 50,000 placed cells, depth 8 at about 45,000 and depth 32 at 53,000 to 56,000.

Throughput must hold at depth 8. The TX reader takes one entry per word clock, and the core side
writes at most one entry every other core clock, about 533 M entries per second against the reader's
156 M. The refill loop is the read pointer through two core flops (at most three core clocks, 2.8
ns), the core side's buffer read and FIFO write (budgeted at ten core clocks, 9.4 ns) and the write
pointer through two word-clock flops (at most three word clocks, 19.2 ns), about 31 ns in all. Eight
entries last 51 ns at 156 MHz, and the FIFO does not run dry inside a window while the window's
payload is in the buffer. Should it run dry, the framer would send IDL inside the window, and the
testbench fails on any such symbol. The RX FIFOs are read faster than they are written, and a read
window is granted only with 8 KB free in the buffer. A second simulation target builds the testbench
at depth 8.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze, from the frozen netlist (RTL of commit 5361b46, lane FIFO depth
16), at 5:1 and 53% starting utilization. Sign-off holds the layout to it as goals on the die and
core figures.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 357.75 x 71.55 um
   * - core
     - 352.35 x 70.47 um (261 rows of 0.27 um), 24,830 um2, 5.0:1
   * - core margins
     - 2.7 um west and east, 0.81 um south and 0.27 um north
   * - starting utilization
     - 52.83%: the synthesized cells after the scan swap and the nine macros (5,979 um2) over the
       core

- Synthesis gives 41,018 cells, 11,642 of them registers. At freeze the scan swap turned 11,364 of
  these into scan flops, and the floorplan step counted cells and macros at 13,118 um2. Since the
  synchronizers joined the chains (run R7) it turns 11,628, which adds 19 um2, and the same
  outline starts at 52.91%.
- The row count puts the north edge of the core on the M4 track pitch of the SRAM pins, and the
  south margin takes up the difference.
- Detailed placement holds 44,715 cells and 1,914 taps (run P5). Port buffers, the trees, hold
  buffers and repair bring the routed layout to about 50,000 cells and 56% of the core.

Zones
~~~~~

The strip runs west to east between the image pipeline (north) and the video codec (south), with no
pins on the long edges. The PHYs are at the west end and the NoC router at the east end, and the
zones follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - zone
     - x from the core's west edge (um)
     - contents
   * - link
     - 0 to 50
     - slot 0 link domain in the north half and slot 1 in the south half, each in its own placement
       region
   * - packet
     - 50 to 100
     - each slot's ``sdhc_link_core`` and the core side of its FIFOs, slot 0 north, slot 1 south
   * - buffers
     - 100 to 285.8
     - four macro pairs flush with the north edge (slot 0 bank 0, slot 0 bank 1, slot 1 bank 0,
       slot 1 bank 1), and the south band below them
   * - NoC
     - 285.8 to 352.35
     - descriptor SRAM flush north from 289.8 to 306.5, both ADMA engines, the AXI master and the
       registers

Each macro pair is the bank's ``_lo`` macro in MY on the west and its ``_hi`` macro in R0 on the
east, with their pin edges facing across a 10 um channel that carries routing only (placement
blockage), and the pairs are 4 um apart. A pair is therefore 2 x 16.72 + 10 = 43.44 um wide and
the four take 185.8 um. The descriptor SRAM is placed in MY, 4 um east of the last pair and flush
north, so its pins face east toward the engines. The macros are 42 um tall, which leaves a 28.47 um
band to the south. That band holds each bank's address and data registers and the SRAM hold
buffers under its pair, the 128-bit buses with their pipeline registers, and the core clock trunk.
The SRAM inputs need 50 ps of hold at all corners, and we budget about 1,000 cells of registers and
hold buffers under each pair. Macro halos are 2 um, and each row that holds cells has a tap within
30 um.

In R0 and MY the read-data pins sit in the macro's lower 18 um, next to the band, while address,
enables and clock are in the top 4 um, about 40 um from it. We accept the longer wires on those
ten control nets to keep the 64 read-data bits short.

The longest core paths run from a slot 0 bank to the AXI registers, about 270 um (roughly 150 ps at
SS). They get register slices in the south band, placed in RTL from placed timing.

Each slot's glitch-free mux and test mux are placed in a region of 3.5 x 5 um at the west edge of
the core, centred between the slot's two PHY clock pins. The core clock's test mux has a region of
the same size at the east edge beside ``core_clk``. The NAND2 stages of all muxes are fixed
against resizing and buffering.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - east
     - AXI (472), configuration (72), ``core_clk``, ``core_rst_n``, test (19)
     - 565
   * - west, north half
     - PHY 0
     - 46
   * - west, south half
     - PHY 1
     - 46

The pins are spread over the 70.47 um height of the core. With its pins alternating between M4 and
M6 the east edge holds about 283 pins per layer, one per 0.25 um, which is about every fifth M4
track and every fourth M6 track. The core clock
pin is at mid-height of the east edge. Each slot's two PHY clock pins sit next to its mux.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - structure
     - insertion
     - skew
   * - core
     - pin and test mux at mid-height of the east edge, a feed buffer beside the mux, a buffered
       trunk west into the south band to a root in the middle of the core registers, four taps
       along the band, and a local tree under each tap
     - under 350 ps, to match the NoC's leaf latency
     - under 80 ps
   * - link 0, link 1
     - inside the slot's placement region, from the PHY clock pins through both muxes and a feed
       buffer beside the test mux
     - under 420 ps
     - under 80 ps
   * - scan
     - a buffer beside the east pin, then a tree to the three test muxes (the core's at the east
       end, the links' at the west end), after which the core and link trees above serve shift
     - no target (347 ps at SS in run R9c)
     - within each domain as above, and no path crosses domains in shift

Both targets hold at SS, TT and FF. Insertion counts every register, clock gate and SRAM clock pin.
Skew counts the registers and SRAM clock pins, those behind the clock gates included. A clock gate's
own clock pin is a node of the tree that arrives ahead of the registers it drives by the gate's delay
and its branch, about 100 ps at SS, so it counts for insertion only. Counted as sinks, the gates
would put the core skew near 126 ps, so this reading of the skew target is a written deviation. The
early arrival costs each gate's enable that much setup time, and sign-off's gating checks time it
(they pass in every mode and corner). The flops of each glitch-free mux's legs are clocked
straight from the PHY pins ahead of both muxes and feed only the mux, so they count for neither.

The core trunk is built by hand before the tree builder runs:

- The mux's NAND2 output drives only a feed buffer beside it. A long wire there would slow its
  rising edge against its falling one and shorten the high phase of the clock. The same holds for
  each test mux of the link trees.
- One feed buffer stands beside the mux, and further feeds follow every 200 um or less into the
  south band to the root, which sits at the middle of the span of the core registers (the 0.5% at
  each end of the span left out). At 171 um from the mux the root needs no second feed. On the
  trunk's wide wires 200 um cost about 6 ps, while a buffer stage costs about 25 ps at SS, and
  with a second feed the core insertion reached 358 ps (run R4).
- The root drives four taps at equal depth, one in the middle of each quarter of the span, and
  each register or clock gate goes to the tap of its quarter. The tree builder then grows the
  local trees and evens out what the wires leave.
- The trunk nets have a non-default rule on M6 and M7. The kit's width table has no double width
  on these layers (it steps from 0.032 to 0.16 um), so the trunk takes 0.16 um wires at 0.144 um
  spacing, twice what the layers ask of a wire that wide.
- The trunk and tree cells are SLVT buffers. They are about 1% of the cells and keep the core
  insertion under its cap.

The SRAMs come off the clock while the trees are built. Each then gets a leaf buffer of its own in
the band under its pin edge, driven from two levels above the nearest leaf of its own clock, and
never from a clock gate's output, whose single drive would slow the whole gated tree (a register at
469 ps in run R3). The buffer's 40 um wire up to the pin and the pin's load take the place of the
level it skips: driven from one level above, the SRAM pins came 40 ps after the registers (run R2).
Left to the tree builder, the SRAMs would form a branch of their own, clocked apart from the
registers that feed them.

Clock gates (``ICGx1``, test enable from ``scan_en``) stop each slot's link logic and its buffer's
SRAM clocks while ``CTRL.ENABLE`` is 0 and the slot is out of reset. Each buffer clock gate is moved
to the middle of its registers before the tree is built. Where the tree builder then hangs it on a
leaf buffer below its tap, the gate takes the net above that leaf, which brings its gated tree and
its SRAMs one buffer earlier. In run R7 slot 1's SRAM pins were the latest core sinks at 344 ps of
the 350 ps cap at SS, and 334 ps with the gate moved (run R8). Run R9c reads 319 ps.

The scan clock has a buffer beside its pin. Without it the 70 um wire to the first tree buffer hung
on the pin (13 fF), which a timing model lumps, so the top would have seen the scan clock later
than it arrives. Measured insertion and skew are recorded in runs/.

Power grid
----------

The grid has VDD and VSS only. The SoC feeds the block from bump sites on its M9 straps, which we
model as sign-off sources every 50 um along the mid-line of the core, alternating between the rails,
centred on the core and at least 10 um inside it. The 352.35 um core has seven such sites, four on
VDD and three on VSS, at x = 28.875 um and every 50 um after it, y = 36.045 um, so each rail is fed
at 100 um intervals. Each site is the middle of a bundle of three M9 straps of its rail, 8.67 um
wide, and the bump lands across the whole bundle (doc/integration.rst). Sign-off takes each site as
a 2 x 2 um source on each of the three straps. The grid step fails if a source misses a strap of
its own rail.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - layer
     - direction
     - straps of each rail
     - use
   * - M9
     - vertical
     - a bundle of three 2 um straps 3.33 um apart in every 20 um, the VDD bundle 10 um from the
       VSS bundle
     - the block's supply pins, the feed points
   * - M8
     - horizontal
     - 2 um every 6 um
     - carries each rail east and west between its feed points
   * - M7, M6
     - vertical, horizontal
     - 0.544 um every 5.4 um
     - spreading to the lower straps
   * - M5
     - vertical
     - 0.216 um every 5.4 um
     - feeds the rows and crosses the SRAMs' M4 supply pins
   * - M1, M2
     - horizontal
     - rails on every row
     - cell supply

Signals stay on M2 to M7. The via cuts between M6 and M7 are at a 0.078 um pitch, because the
default pitch breaks the cut spacing rule, and those between M8 and M9 at 0.114 um, because the
default breaks the GDS's wire rules. M8 straps of 1 um and wider need 1 um of spacing, and 2 um is
the widest that M8 takes. The kit's deck allows no M9 shape wider than 2 um either, which its LEF
does not state. The grid generator draws the middle strap of each bundle, and the flow copies it
with its vias down to M8 to either side, because the generator refuses a second strap of a net that
close. The macros keep a 2 um halo, and their M4 supply bars connect to the M5 straps that cross
them. At 5.4 um, at least three M5 straps of each rail cross each 16.72 um macro.

The static drop may be at most 3% of the supply on each rail, 18.9 mV at SS, 0.63 V, where the
specification sets its targets. Sign-off reads it at that corner with M8 and M9 at 0.4 ohm a square
and the workload's activity, and adds the specification's 3.5 mW for each 256x64 macro and 2 mW for
the 128x64 to what the macros' Liberty views give: 57 mW in the SRAMs and 73.5 mW in all at SS.

- Each rail's current runs east and west between its sites, 100 um apart, mostly on M8. Per rail
  that is a 2 um strap every 6 um, 11.7 straps across the core, 0.017 ohm per um of length. With
  the SRAM current placed by zone, that alone is about 10 mV.
- The rest is the spreading at the sites. A single 2 x 2 um source on a 2 um strap spreads its
  current poorly, which is why each bump lands across its whole bundle.

.. list-table::
   :header-rows: 1

   * - grid and sources
     - VDD drop
     - VSS drop
     - run
   * - two 2 um M9 straps per rail in 20 um, one point per site, TT
     - 3.08%
     - 4.74%
     - R2
   * - one 7 um M9 strap per rail, one point per site, TT (breaks the M9 width rule)
     - 1.80%
     - 1.77%
     - R3
   * - bundles of three 2 um straps, one point per site, TT
     - 2.69%
     - 2.90%
     - R5
   * - the same, one point per site, SS
     - 3.23%
     - 3.47%
     - R6
   * - the same, the bump across its bundle, SS
     - 2.54%
     - 2.63%
     - R6

Scan
----

All functional flops except those listed below are swapped to ``SDFH*`` scan flops before global
placement. A ``DFFHQ`` flop gets an inverter after its scan flop, because the kit's scan flops have
QN only. After global placement the flops are stitched into eight chains in placed order, and each
chain inverts at every flop. Shift runs at 100 MHz from ``scan_clk`` through the test muxes. No
chain mixes clock domains, so no lockup latches are needed.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops (run R7)
   * - 0 to 5
     - core, in six slabs from east to west, each snaking through its slab in 2.7 um bands
     - 1,744 or 1,745 each
   * - 6
     - slot 0 link domain
     - 580
   * - 7
     - slot 1 link domain
     - 580

That is 11,628 scan flops in release 1.0, the 264 flops of the ``sdhc_sync`` instances included
(the lane FIFO pointer synchronizers among them). Release 1.1 adds its 14 new flops to the end of
chain 2. Each synchronizer sits on a chain of its own clock domain, with
its first stage stitched straight into its own second stage. The first stage then drives only the
second stage's scan input and, through the synchronous reset gate, its data input, so no chain ends
on a first stage. The scan multiplexer ahead of a first stage lies outside the resolution window.
The one ahead of a second stage, with the scan flop's slower clock to output, takes resolution
time. The slack from first to second stage (``make sync-resolution``) reads as follows.

.. list-table::
   :header-rows: 1

   * - corner
     - core, 72 pairs: min / mean slack, R6 then R9 (ps)
     - link, 2 x 30 pairs: mean slack, R6 then R9 (ps)
   * - SS
     - 574 / 783, then 544 / 767
     - 6,178 and 6,175, then 6,154 and 6,156
   * - TT
     - 682 / 823, then 660 / 813
     - 6,209 and 6,208, then 6,194 and 6,195
   * - FF
     - 743 / 846, then 724 / 837
     - 6,228 and 6,228, then 6,215 and 6,216

The mean loss at SS is 16 ps in the core (1.7% of the period) and 19 to 25 ps in the link
domains (0.4%). The core minimum also moved with the placement (the shortest pair at SS has 544
ps left for resolution).

In the capture cycle of a scan test every domain runs on ``scan_clk``, but the core and link trees
are not balanced against each other and the crossing paths have no hold check. A first stage that
captures from the other domain is then in a race, and its captured value is not repeatable. Test
patterns must mask every first stage (``sync_q1``) as unknown on capture. Shift, which is what the
block signs off in ``scan_shift``, does not depend on it.

14 flops stay off the chains:

- The six reset synchronizer flops (``u_core_rst``, ``u_slot0/u_link_rst``, ``u_slot1/u_link_rst``).
  They are asserted asynchronously, which no ASAP7 scan flop supports, and ``test_mode`` bypasses
  them.
- The eight glitch-free mux leg flops (``u_slot0/u_clk_mux``, ``u_slot1/u_clk_mux``). They are
  clocked by the PHY source clocks ahead of the test mux, and the second flop of each leg runs on
  the falling edge.

The floorplan check holds the placed design to this list. It fails on any other flop off the chains,
on a chain that ends on a synchronizer's first stage and on a first stage that is not followed by
its own second stage. It is seen to refuse a synchronizer flop left off the chains and a first
stage followed by another flop.

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, so that shift paths get hold
repair and the registers behind clock gates stay timed. Only the sign-off ``scan_shift`` constraints
fix them. There the scan enable is set to 1 on the scan flops' SE pins, not on the ``scan_en``
port, because an ICG with its test enable held at 1 passes no clock edge in the timer and the
registers behind it would drop out of the shift timing. The scan timing check fails if any scan
input is untimed in shift, and it times all 11,628 in run R7 (run C1 shows it failing on the
constraint held on the port).

Protocol model checks
---------------------

The link protocol is model-checked in Murphi. ``make model`` builds and runs both models with rumur
and also runs two deliberately broken copies, which must fail. Each model finishes in under a
second.

``model/link_protocol.m`` holds the messages between the host link and the card, at the smallest
size at which requests collide: one slot, transfers of two windows in either direction, one
command in flight, one pending grant, and each lane direction as a one-place channel. A window is
sent as its start, its end, or a cut end after an abort. Transfers repeat without bound. A run
allows either no abort or one, because an abort is always a way out and more of them would hide a
stuck link. Every message that
a state does not expect is an error. It checks that the two sides do not drive the lanes together,
that windows arrive in order with none lost or repeated, that no window starts without a grant,
that no deadlock is reachable and that the slot can always return to idle. It explores 1,356
states.

``model/grant_pipeline.m`` holds the full-duplex grant path cycle by cycle, with the registers of
the latency table above, the framer priorities, three windows of three entries, one command and a
card that grants again only after seeing the previous window's SOP. It checks that each grant is
consumed exactly once, that no window starts without a grant, that the window count follows the
windows started and that the grant-to-SOP latency without contention stays within 8 clocks. It
explores 701 states.

Four rules of the link come from faults that the models found in a simpler set of rules.

- In half duplex, a host that sends FCREQ once per staged window deadlocks when the card hands the
  lanes back without a grant, because the host then owns the lanes with nothing left to send and
  keeps them. The host therefore sends FCREQ once in every turn in which it holds a staged window
  without a grant, and the card must hand the lanes back as soon as it owes no response and no
  granted read window.
- A grant that the card sent before it saw an abort can reach the host after the abort handshake
  has dropped the pending grant. Held over, it would start the next write transfer's first window
  before the card has granted it. The host therefore drops its pending grant whenever it sends a
  command packet, and after an abort software must have a command answered (normally a stop
  command) before the next START.
- An FCRDY that the core asked for just before an abort could go out after the stop command and
  reach a card with no read transfer. The abort handshake therefore also drops an FCRDY not yet
  sent.
- After an abort, the rest of a read window still on the way reaches a host that expects none. The
  host therefore drops data packets without an error from the abort until the next response.

We also decided these points, and the models check them.

- The abort completes only when no command response is outstanding, so at most one command is in
  flight and a late response cannot be taken for the stop command's.
- A command that the link core has already taken is sent whole before the link side is asked to
  abort, because the host could not otherwise tell whether the card will answer it. A chain
  command that the link core has not taken is dropped. The models pass whether a queued command is
  sent or discarded.
- Dropping an FCRDY that arrives during the abort handshake is not needed once commands clear the
  pending grant, and we keep it.
- With a card that follows the grant rule, a new grant does not arrive in the clock in which the
  framer takes the pending one, and the rule that the new grant wins is not exercised. We keep it.
- The uncontended grant latency is exactly 6 clocks, and 7 without the bypass.

The models leave out the byte content of packets (CRC errors appear only as a cut window), bad
symbols, link and core resets, half duplex and abort in the pipeline model, FIFO depth and the
crossing latency, and a FIFO running dry inside a window, which the staging rule rules out.

Each counterexample is a case of a bench run.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - case
     - run
     - pass condition
   * - half-duplex write, the card hands the lanes back without a grant on its first turns
     - ``collide``
     - FCREQ in every host turn, the window sent once granted
   * - write aborted between CMD and RES, the card grants after the abort, stop command, next
       write
     - ``abort``
     - the next write's first window waits for a fresh grant
   * - read with an FCRDY requested just before an abort, stop command
     - ``abort``
     - no FCRDY after the stop command
   * - abort inside a read window, stop command cuts the window
     - ``abort``
     - rest of the window dropped, UNEXPECTED not set
   * - abort with a command response outstanding, stop command
     - ``abort``
     - RESP_INDEX shows the stop command's index
   * - card sends a second FCRDY before the first window's SOP
     - ``errors``
     - UNEXPECTED set, grant dropped, one window sent
   * - two back-to-back windows, the card grants again as soon as it sees the first SOP
     - ``latency``
     - each grant used once, UNEXPECTED not set

Fast grade
----------

The fast grade is release 1.2's design, cycle for cycle, with the core clock at 1.2 GHz (0.833 ns)
and laid out afresh in the frozen outline. Its RTL and bench are ``rtl/`` and ``tb/`` with release
1.2's patches, and its constraints are release 1.2's with ``eco/fast_grade_constraints.patch``
applied last. That patch adds ``core_period.sdc``, which every mode SDC and the flow SDC source
first, and takes the core clock and every bound of one core period from it. The word clocks,
uncertainties, port budgets, corners, layers, outline, drop limit and the bench's targets are the
specification's, unchanged. Sign-off runs it as ``signoff/bergamot_sdhc_fast.toml`` on the locked
``signoff/bergamot_sdhc_fast.limits.toml``, whose SRAM power is scaled to the faster clock, and
with ``timing.max_delay_ns = 0.833``, so a bound left at 938 ps fails. The layout runs the stage
scripts of release 1.0 in ``build/fast``, with ``DIE_AREA`` and ``CORE_AREA`` set to release
1.0's outline (``make fast-gds``).

Figures that follow the core period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.066 GHz
     - 1.2 GHz
     - note
   * - core period and every one-period bound: the crossings into synchronizers (6 in
       ``crossings_link.sdc``), the mux legs and status (3 in ``crossings_mux.sdc``), the reset
       pins (``resets.sdc`` and the flow SDC)
     - 938 ps
     - 833 ps
     - sign-off's ``max_delay_ns`` holds the longest bound to 0.833 ns
   * - reset pin through the port gate to an AXI output, pin to pin
     - 488 ps
     - 383 ps
     - the bound less the 450 ps output budget. Release 1.2's layout takes 353 ps at SS
       (``m_axi_bready``), so it keeps 30 ps at 0.833 ns. The configuration outputs have 458 ps
   * - output and input budget left inside the block, AXI and configuration
     - 458 and 533 ps
     - 353 and 428 ps
     - period less the port delay and the 30 ps uncertainty
   * - rate switch window, 64 core clocks
     - 60.03 ns
     - 53.31 ns
     - worst handshake 49.52 ns at 0.938 and 49.41 ns at 0.833, because its crossing bound is one
       core period. It covers sources up to 21% and 8% slower than nominal. With the four clocks
       in which the core sees a leg, the count alone ends a switch at 0.833 ns only for sources
       within about 1% of nominal, and the leg terms of release 1.2 end it otherwise
   * - shortest core reset (integration notes)
     - 0.938 ns
     - 0.833 ns
     - one core clock period, so that both copies of the synchronizer see it
   * - core reset in the middle of a rate switch (integration notes)
     - 64 clocks, 60.0 ns
     - 72 clocks, 60.0 ns
     - the reset must outlast the reset pipeline (3 clocks) and the mux's 49.4 ns handshake. At
       64 clocks the fast grade would keep 1.4 ns, or sources 2.9% slow, so the rule is kept as a
       time
   * - response time-out, 65,536 core clocks
     - 61.5 us
     - 54.6 us
     - the testbench counts clocks, and its late response comes after 77 us either way
   * - reset pins to the reset synchronizers' clears, minimum (the flow's stand-in for sign-off's
       shift removal check)
     - 90 ps
     - 90 ps
     - shift runs on ``scan_clk``, so it does not follow the core period
   * - synchronizer resolution, core pairs, first to second stage at SS
     - 544 ps least, 767 ps mean (R9)
     - about 105 ps less
     - measured on the fast layout by ``make sync-resolution``
   * - SRAM power in the drop
     - 3.5 and 2 mW
     - 3.95 and 2.26 mW
     - the locked limits scale it by 0.938/0.833

The kit gives no metastability data for its flops (no time constant or window), so the MTBF is not
computed. With time constant tau, the shorter resolution time and the faster sampling clock change
it by the factor exp(-105 ps / tau) x 0.833 / 0.938. The link side of each crossing samples on the
word clocks, whose periods do not change, but the core writes the data that it samples up to 1.126
times as often (a TX FIFO's write pointer), so its MTBF falls by the factor 0.888.

Release 1.2 re-timed at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed layout was timed by sign-off at 0.833 ns with the fast grade's constraints
(``signoff run signoff/bergamot_sdhc_fast.toml --only slack,clocks -D layout=build/eco_1_2/pnr``,
run G0). Setup fails in ``func_full`` and ``func_half`` at SS by 58 ps, with 283 of 23,963
register endpoints and 8 of 385 output ports missing. Hold, ``scan_shift`` and the word clocks
pass, since none of them follows the core period. The crossing bounds pass on slack: the least is
+109 ps, from ``core_rst_n`` to ``u_slot1.u_sync_link_down.sync_q1``. The classes below come from
``scripts/report_slack_classes.tcl`` on sign-off's SS extraction, one worst path per endpoint, in
``func_full`` (``func_half`` gives the same core paths).

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - class
     - endpoints under 100 ps / failing
     - worst (ps)
     - worst path
   * - configuration input
     - 59 / 27
     - -57.9
     - ``cfg_req_valid`` to the register file's write data
   * - AXI input
     - 480 / 217
     - -52.9
     - ``m_axi_arready`` to the AXI master's request registers
   * - AXI output
     - 153 / 8
     - -58.1
     - the east reset pipeline's last stage through the port gate to ``m_axi_awvalid``
   * - ADMA
     - 276 / 37
     - -41.6
     - the 64-bit prefetch address increment
   * - register file
     - 44 / 2
     - -49.5
     - ``rate_is_full_q`` through the STATUS read multiplexer to ``cfg_rsp_data``
   * - reset pin through the port gate
     - 7 / 0
     - +30.3
     - ``core_rst_n`` to ``m_axi_bready``, pin to pin
   * - AXI master, internal
     - 6 / 0
     - +4.7
     - the write skid buffer's read pointer to ``m_axi_wdata``
   * - link core
     - 389 / 0
     - +20.8
     - the transfer phase to the block counter
   * - buffer SRAM write, descriptor store, buffer logic
     - 31 / 0
     - +57.8
     - the ADMA's direction flag to an SRAM's write data
   * - configuration output, link domain
     - 8 / 0
     - +56.6
     -
   * - crossing bounds, clock gate enables, SRAM reads
     - 0 / 0
     - over +100
     -

Every failing class is a core path of release 1.2's netlist, which was synthesized for 0.938 ns.
Three of them (configuration input, AXI input and output) run between an east pin and a register
beside it, through the port budgets, so they have 353 or 428 ps inside the block where they had
458 or 533.

Netlist at 0.833 ns
~~~~~~~~~~~~~~~~~~~

Synthesis of release 1.2's RTL at 0.833 ns (``make fast-synth``, run G0) gives 40,948 cells
against 41,996 at 0.938 ns, in 12,237.5 against 12,234.7 um2 with the macros. It meets the faster
clock mainly by threshold: 3,445 more LVT cells and 4,513 fewer RVT, 20 more SLVT, and 40 um2 more
logic against 40 um2 fewer inverters. The flops are the same. In the frozen outline the floorplan
step counts the fast netlist at 53.23% starting utilization, against 53.22% for release 1.2's
netlist in the same outline and 52.91% for release 1.0's at freeze. The 0.3 points from release 1.0
are the two ECOs' logic, not the faster clock.

Synthesis still reports the clock missed by 118 ps by its estimate of the layout, on the reset
pipeline's last stage to ``m_axi_bready``. Its estimate counts a 157 ps tree from the pin, while
the routed tree puts the east registers near the mean arrival from which the port budgets count,
so this path is closer than the estimate says (release 1.2's layout times it at -58 ps).

Power and drop
~~~~~~~~~~~~~~

Release 1.2's layout at 0.833 ns, with the bench's workload at that period and the scaled SRAM
power, reads 82.6 mW at SS (64.0 mW of it in the SRAMs, 1.6 mW of leakage) and a drop of 2.85% on
VDD and 2.96% on VSS (sign-off's ``power`` and ``ir`` checks with the fast configuration on
``build/eco_1_2/pnr``, run G0). At 1.066 GHz it read 73.6 mW and 2.54% and 2.63%. That leaves 0.04
points, or 0.25 mV, which the first repair buffer or threshold swap would take. The worst points
are the SRAM supply pins midway between two feed points of their rail, slot 1's bank 0 at x = 232
um for VSS and slot 0's bank 1 at x = 185 um for VDD, so the current's run east and west from the
feed points sets the drop.

The grid is therefore changed for the fast grade before its first layout. M8 already takes its
widest straps at their least spacing, and the feed points are the SoC's. We read the drop on
release 1.2's layout and power with some straps widened in a scratch copy of its database, in
OpenROAD's grid analysis with the kit's sheet and via resistances and sign-off's feed points,
which gives sign-off's 2.85% and 2.96% for the grid as it stands. Widening a strap stands in for
adding straps of the same total width.

.. list-table::
   :header-rows: 1

   * - change, per rail
     - VDD
     - VSS
   * - none
     - 2.85%
     - 2.96%
   * - M6 straps 0.8 um wide (not legal: M6.W.2)
     - 2.71%
     - 2.84%
   * - M6 straps 1.088 um wide (not legal: M6.W.2)
     - 2.58%
     - 2.73%
   * - M7 straps three times as many, 1.632 um of M7 in each 5.4 um
     - 2.63%
     - 2.72%
   * - the same over the SRAMs alone, from 2 um below each to the north edge
     - 2.72%
     - 2.80%
   * - the same and M6 straps 0.8 um wide (not legal)
     - 2.49%
     - 2.60%
   * - M8 straps twice as wide (not legal, for scale)
     -
     - 2.34%

The kit's deck takes no M6 shape taller than 0.64 um (rule M6.W.2), so M6 keeps its 0.544 um
straps. The first layout (run G1) put M7 straps of 0.544 um every 1.8 um in place of every 5.4 um
over the whole core, a width that the kit's deck already passes. Each VDD and VSS pair then takes
1.248 um of every 1.8 um of M7, 69% of the layer where it took 23%. The drop came to 2.56%, but the
clock nets that had run on M6 and M7 in the link zone and the SRAM channels moved to M4 and M5, and
a link leaf missed the kit's clock slew bar of 60 ps at TT by 0.13 ps.

The same reading with the M7 straps added only over the SRAMs, from 2 um below each to the north
edge of the core, gives 2.72% on VDD and 2.80% on VSS, since that is where the current enters the
SRAMs' pins. The fast grade takes that grid (``PDN_M7_SRAM_PITCH = 1.8``): every 1.8 um over the
nine SRAMs, every 5.4 um elsewhere, so the channels, the band below the SRAMs and the other zones
keep their M7 tracks. Its layout (run G2) reads 2.65% and 2.69%, 2.0 mV under the limit on VSS.

The logic adds to that margin only slowly. An SLVT cell leaks about 78 nW at SS against 12 nW for
LVT (NAND2x1), so 5,000 cells moved from LVT to SLVT, a tenth of the block, add about 0.3 mW, and
larger cells perhaps twice that. With the drop at 0.23 mV per mW on VSS, we set the SLVT budget to
1.5 mW of leakage over release 1.2's, which costs under 0.06 points. The share limit of 25% binds
first.

What closes each class
~~~~~~~~~~~~~~~~~~~~~~

In order of preference, each means is tried before the next, and each attempt is judged at
placement and global route:

- Synthesis at the new period. The netlist above replaces release 1.2's, so every class starts
  from logic sized and mapped for 0.833 ns. This alone is expected to bring the ADMA, the register
  file and the AXI master's internal paths to at least +10 ps.
- Faster thresholds in repair. The flow's repair may use SLVT cells, within the 25% share. Release
  1.2 uses 5.4%, and the leakage budget below allows far more than the paths need.
- Sizing and placement of the east port logic. The configuration and AXI registers and the port
  gate are drawn to the east pins by timing-driven placement. Expected at +5 to +20 ps for the
  three port classes, the tightest of all.
- Clock latency. The port registers must stay within 5% of the period (42 ps) of the mean clock
  arrival, which sign-off's clock check holds, so useful skew can give the port classes at most a
  few tens of picoseconds, and only where the register's other paths allow it.
- A floorplan change, only if the east zone is too crowded for the port logic to sit at its pins.
- An RTL change, last, and only inside the block: a register cannot be added on a port path,
  because every port keeps its cycle behaviour.

The classes, the means expected to close each, the slack expected before the first layout and the
slack of the fast grade's layout (run G2, sign-off's SS extraction, ``func_full``):

.. list-table::
   :header-rows: 1
   :widths: 22 40 16 22

   * - class
     - means
     - expected (ps)
     - G2 (ps)
   * - configuration input
     - synthesis at 0.833 ns, faster thresholds, registers at the east pins
     - +5 to +20
     - +34.1
   * - AXI input
     - the same
     - +5 to +20
     - +22.0, the worst of the block
   * - AXI output
     - synthesis sizes the port gate, placement at the pins
     - +5 to +20
     - +62.1
   * - reset pin through the port gate
     - unchanged logic, placement at the pins
     - at least +20
     - +78.1
   * - ADMA
     - synthesis builds the 64-bit increments for speed
     - at least +10
     - +73.4
   * - register file
     - synthesis at 0.833 ns
     - at least +10
     - +89.4
   * - AXI master internal, link core, SRAM and descriptor paths, crossing bounds, clock gate
       enables
     - none beyond synthesis
     - as G0 or better
     - +89.0 and over

Each attempt also reads hold at FF, the core and word trees' insertion and skew, the SLVT share
and the drop, not only the setup slack. The attempts, their reasons and their results are
recorded in runs/ (G1 onwards).

Spare cells and metal-only ECOs
-------------------------------

Once masks are made, a fix that needs no new transistors should cost only the metal and via
masks. Release 1.4 therefore adds islands of spare cells to release 1.2's routed layout and to the
fast grade's, each by an ECO on that routed database, and release 1.5 makes the first change on
them in metal alone: each link's asynchronous reset is taken from the core reset synchronizer's
output instead of the pin (review item W1). Releases 1.0 to 1.3 stay buildable byte for byte.

Spare mix
~~~~~~~~~

The mix follows the cells that the two functional ECOs of this block added. Release 1.1 added 77
cells and release 1.2 added 97. Together they were 26% inverters, 18% buffers, 14% flops (two of
them a reset synchronizer pair), 17% two- and three-input AND, OR, NAND and NOR gates, 20%
AND-OR and OR-AND gates, and a few XORs and ties. Most of the buffers were timing repair, which a
metal change cannot do by resizing, so buffers of one strength able to drive a long net are kept.
Each island holds the following RVT cells, RVT being the block's main threshold and the lowest
leakage.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - per island
     - use
   * - ``INVx2``
     - 4
     - inversions, and pairs as small buffers
   * - ``BUFx4``
     - 3
     - repeaters on a rewired net, and load isolation
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2 each
     - any small function, together with the inverters
   * - ``AND3x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``OA21x2``, ``XOR2x2``
     - 1 each
     - enables, muxing, parity and count terms
   * - ``DFFHQNx1``
     - 2
     - a new register, kept off the scan chains
   * - ``DFFASRHQNx1``
     - 2, in four islands
     - a new reset synchronizer, in the island nearest each of today's four
   * - ``TIELOx1``, ``TIEHIx1``
     - one ``TIELOx1`` per 16 inputs, one ``TIEHIx1`` where reset flops are
     - holding the spares' inputs

Nineteen islands give 445 spare cells and 65 tie cells, 510 in all, which is 1.0% of release
1.2's 50,891 placed cells and 54.1 um2 of area. The starting utilization of the frozen outline
counts 53.44% with them, against 53.22% for release 1.2's netlist (52.91% at freeze), and 53.45%
for the fast grade against 53.23%. That leaves 38 plain flops and 8 reset flops: release 1.1
needed 14 flops at once, which would take most of the block's plain flops within reach, and a
larger change than that would need new masks in any case.

Islands
~~~~~~~

The islands stand in 12 columns at an even pitch of 29.4 um along the strip. Where the core is
free of SRAMs each column has three islands, at a sixth, a half and five sixths of the core height.
Under the SRAMs the only island of a column is in the middle of the band below them. In the link
zone each column has one island in the middle of each half, so that each lies inside its slot's
placement region, and its cells join that region, as the floorplan check expects of every cell in
the link zone. The stage finds the keep-outs, the macros and the regions by query, and places each
spare on the row spot nearest its island's centre that holds nothing but fill.

The pitch is half the distance over which the flow's own repair buffers sit from their drivers in
nine cases out of ten (57 um in release 1.2's layout), so a net across the block can be buffered
from spares at every 30 um or less. In release 1.2's layout no cell lies farther than 36.4 um
(Manhattan) from an island that holds every function, and no farther than 141 um from an island
with reset flops. The fast grade's figures are 37.9 um and 161 um. The stage writes these into the
spare map.

How a spare is held
~~~~~~~~~~~~~~~~~~~

- Every input is tied low by a ``TIELOx1`` of its own island, except the set pin of a reset flop,
  which is tied high, so that flop sits in reset. Outputs are left open.
- Spares are marked do-not-touch, so no later repair removes or resizes them.
- Flop clocks are tied low. A spare flop then draws no clock power, loads no leaf of the tree and
  adds no skew, and release 1.4 leaves the clock tree as it was. An ECO that takes a spare flop
  routes its clock pin from the nearest leaf buffer of its domain and is timed then.
- The spare flops stay off the scan chains. They are listed with the flops kept off the chains
  (``spare_``, 46 flops), because a metal change cannot restitch a chain without reordering it;
  a register added on a spare loses its scan coverage, and that ECO says so.
- Their leakage is counted in sign-off's power figure of each release 1.4 layout. Tied clocks draw
  no clock power.

The spare stage
~~~~~~~~~~~~~~~

``flow/spares.tcl`` shares the loading and checking procs of ``flow/load.tcl`` and
``flow/checks.tcl`` with ``flow/eco.tcl``, and nothing else. It has no netlist step, no scan
twins and no chain code, which would swap a spare flop to a scan twin or stop on a flop that feeds
nothing, and ``flow/eco.tcl`` is not changed. It removes the fill under each island, places the
islands with no start cell moved or resized, ties and routes the spares' inputs, fills the gaps
again and writes the spare map (instance, cell, place, island, region and tie net) into the
layout's reports. ``make spare-maps`` copies both maps into ``doc/spares/``, and each release's
views take its map as ``bergamot_sdhc_spares.tsv``. Each grade has its own sign-off
configuration (``signoff/bergamot_sdhc_spares.toml`` and ``signoff/bergamot_sdhc_fast_spares.toml``)
with a ``[frozen]`` table that starts from the grade's final DEF and keeps its ports, pins, pin
order, outline, placement and clock tree, and goals of 510 cells added and none moved.

The metal stage
~~~~~~~~~~~~~~~

Release 1.5's change is made by a stage of its own on release 1.4's database. It does no netlist
update from a resynthesis, which would remove every cell that the new netlist lacks and the spares
with them, and no repair, legalization or fill step. It reads a mapping that binds each new gate of
the patched RTL's netlist change to a free spare of its function near its loads, and each rewired
pin to its new net, and reconnects only those pins. It then routes only the changed nets, with
every other net held as a special net with its own shapes, because the router otherwise moves
neighbouring wires and the clock trunks, and splices their wiring into the database. A gate that no
spare can serve is a fault of this plan and is found before the layout; it is never made a
base-layer change.

In release 1.2's netlist each link's reset clear is an ``AND2x2`` of the PHY reset and a
``BUFx8`` that the pin's reset tree feeds for the two links alone. W1's change takes four spares
from the island with reset flops nearest the core reset synchronizer. Its ``DFFASRHQNx1`` becomes
the new stage, cleared by the pin's net that clears the synchronizer and clocked from the nearest
core clock leaf. The kit's flop has only an inverted output, and the synthesized synchronizer
offers only its second stage's QN, so two ``INVx2`` keep the stage's polarity as synthesis maps
it: one from that QN to the stage's D, one from the stage's QN to its test bypass. The bypass is
the island's ``AO22x1``, from the existing ``test_mode`` nets, the pin's net and the stage. The
``BUFx8``'s input then moves from the pin's tree to the ``AO22x1``. No other cell changes. The
mapping is committed for each grade as ``eco/metal_1_5.map`` and ``eco/metal_fast_1_5.map``.

- In release 1.2's layout the synchronizer stands at x = 106 um, island 7 is 14 um from it, and
  the ``BUFx8`` is at x = 72 um, about 45 um from the island. No repeater is needed.
- In the fast grade's layout the synchronizer stands at x = 232 um, beside island 11, and the
  links' buffer (a ``BUFx12f``) at x = 78 um, about 150 um west. An ``AO22x1`` alone would drive
  some 40 fF through that wire, beyond the kit's slew limit, so the fast grade's mapping adds two
  ``BUFx4`` repeaters, of islands 9 and 7, at most 60 um apart. The only ``test_mode`` net beside
  the synchronizer that runs below M7 is the inverted one, so a fifth spare, an ``INVx2``, gives
  the other sense. The stage's clear and the bypass take the pin from the net that clears the
  synchronizer's first stage, which runs on M2 and M3 behind the hold buffers that the 90 ps
  removal stand-in needs. A first mapping that took the pin through an inverter of the island
  missed that stand-in by 0.9 ps at FF in the flow's timing, and the net that clears the second
  stage runs on M7.
- The buffer that fed the links from the pin's tree in the fast grade is then left unloaded, and
  its net is removed. In the 1.066 GHz grade the pin's tree net keeps its other loads.

The nets that the change reconnects are routed again, and the ``test_mode`` nets near the
synchronizer already run on M6, so the change touches M2 to M6 and the vias V1 to V5: the spares'
pins are reached from V1, and the new nets run on M2 to M6. M1, M7 to M9, their vias and the base
layers stay frozen, which a trial route confirms with sign-off's frozen check before the release
run. The flop's clock pin is a new sink of its leaf, which the configuration lists under
``except`` with its reason. The constraints find the new stage by its clock, not its name,
because it keeps the spare's instance name, and each grade's configuration names that instance
in its crossing entries.

W1's change
~~~~~~~~~~~

Release 1.5's RTL is release 1.2's with ``eco/link_reset_from_core_sync.patch`` and the rate
window change below (``eco/rate_window_after_reset.patch``). A third stage,
``sdhc_reset_stage`` (``u_link_release``), follows the core reset synchronizer. It is cleared by
the pin and takes the synchronizer's output one core clock later, and in test mode it passes the
pin. Each slot's ``core_rst_n`` input is driven by it, so a link's reset synchronizer is cleared by
``phyN_rst_n AND link_core_rst_n``. The stage is needed because the core registers take their
reset only at the third and fourth edges after the pin's release: a link released at the second
edge could leave reset while the core side has not yet been reset, if the core clock paused
right after that edge (review item Z1).

- Assertion. The stage and the synchronizer are cleared asynchronously by the pin, so the link
  clears fall with the pin and need no clock. Each link is reset with the pin, as before, whether
  ``core_clk`` runs or not.
- Release. The synchronizer's output rises at the second core edge after the pin's release and
  the stage's at the third, the edge at which the core registers take their reset. The link's own
  synchronizer then takes two word-clock edges and its reset register one more. The core side of
  the slot leaves reset when the link's ready flag has crossed back, two or three core edges after
  the link's synchronizer releases, and the link leaves reset at the next word edge. The core side
  is therefore ahead of its link by at least one word clock less three core clocks: 3.6 ns at
  156 MHz and 10.0 ns at 78 MHz with the 0.938 ns core clock, 3.9 and 10.3 ns with the fast
  grade's 0.833 ns.
- ``core_clk`` stopped. The links stay in reset until the core clock has run three edges after the
  release, so no link leaves reset before the core registers have taken theirs, which closes W1's
  failing case. A clock that pauses after any number of edges leaves the links in reset or the
  core side reset with them.
- Power-up with ``core_clk`` starting late is the same case, with the pin held low from power-up.
- A core reset in mid-switch (V2's case) is unchanged, because the mux and its synchronizers do
  not see the change, and the integration rule of at least 64 core clocks stands. A PHY reset
  takes the same path as before, so a PHY reset with ``core_clk`` stopped still needs the core
  clock (W3 stays open).
- In ``scan_shift`` and whenever ``test_mode`` is 1 the new stage passes the pin straight through,
  so each link clear is the two pins, as before. The stage's flop stays off the scan chains with
  the other reset synchronizer flops.
- The flow SDC's 90 ps minimum delay from the reset pins to the clears, the stand-in for the
  removal check in shift, applies to the new path from the pin through the stage's bypass
  unchanged.

The new crossing runs from the new stage to each link's reset synchronizer clears. It is a reset
crossing, bounded to one core period with no hold relation: 938 ps in the 1.066 GHz grade and
833 ps in the fast grade. Nothing orders the release by this bound (the link's ready flag does
that), so it only keeps the path sane. ``eco/link_reset_from_core_sync.patch`` writes it with 938,
and the fast grade's release 1.5 applies ``eco/fast_link_reset_period.patch`` after it, which
takes the bound from ``$core_period``. The patch orders are:

- 1.066 GHz grade: ``rate_switch_guard``, ``bench``, ``port_reset_leg_guard``, ``bench_1_2``,
  ``link_reset_from_core_sync``, ``rate_window_after_reset``, ``bench_1_5``.
- Fast grade: ``rate_switch_guard``, ``bench``, ``port_reset_leg_guard``, ``bench_1_2``,
  ``fast_grade_constraints``, ``link_reset_from_core_sync``, ``rate_window_after_reset``,
  ``bench_1_5``, ``fast_link_reset_period``.

Each release 1.5 sign-off configuration adds a reset crossing entry from the spare that holds the
new stage to the link reset synchronizers, and the stage joins the flops that the core reset pin
clears.

The rate window after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fast grade's first release 1.5 sign-off (run M3) failed one bench case that the change above
does not touch: a core reset of three clocks twelve clocks into a switch from full rate. The
half-rate leg's first stage had taken its request before the reset. After the release the full-rate
leg came back on, a STATUS read gave RATE_SWITCHING 0, and then the stale request turned the
half-rate leg on and the next change of RATE_FULL was refused. The legs settled 24 ns after the
release. Neither leg term can see a request that waits in a first stage, and the reset cleared the
count, so nothing held the window open. The case is timing-dependent and was seen at 0.833 ns only,
but nothing in the 1.066 GHz grade rules it out.

Release 1.5 therefore also restarts the count at its full length on a core reset
(``eco/rate_window_after_reset.patch``, in both grades), so RATE_SWITCHING reads 1 for 63 core
clocks after the core leaves reset. With both word clocks running, a stale request turns its leg
on within one half-rate cycle of the release, 12.8 ns, and the register file sees the leg three or
four core clocks later, well inside the 52.5 ns that the count gives in the fast grade (59.1 ns at
1.066 GHz). From then the leg terms hold the window until the mux has turned back. The cost is
that a change of RATE_FULL in those 63 clocks is refused. LINK_READY rises about 50 clocks before
the count runs out, so software that clears RATE_FULL right after LINK_READY now gets SLVERR and
must wait for RATE_SWITCHING 0, which the integration notes say. A reload only on a reset that
interrupts a switch would avoid this, but it needs state that is unknown at power-up, and the
four-state simulation would then see RATE_SWITCHING unknown after the first reset.

In the netlist each of the twelve count flops takes its reset inside the gate that drives its D, as
an AND with a copy of the core reset. A reset value of 63 makes every bit's D the OR of that old D
and the reset. Each slot's six bits take the six OR functions of one island next to the register
file: the two ``OR2x2``, the ``AO22x1`` with its inputs paired, two ``NOR2x1`` with an ``INVx2``
each, and the ``XOR2x2``, which serves as an OR because the old D is 0 whenever the reset is 1.
One more ``INVx2`` of the island makes the reset's true sense from a nearby copy of the reset
tree, so each tree net takes one load more. A reconnected net is routed again in full below M7,
so the copy must have no wire on M7: in the 1.066 GHz grade the copy nearest island 12 has one,
and a first trial route changed M7 and V6 there, which the frozen check refused. Two cells could not be reached by the router with
every other wire held: in the 1.066 GHz grade island 11's ``XOR2x2`` has no free access to its
output, so that bit takes the ``AOI21x1`` with its A inputs paired, a NOR2, and the fourth
``INVx2``. In the fast grade the router left a short between the input and output nets of one
NOR2's inverter, and island 12's fourth ``INVx2`` serves instead.

- 1.066 GHz grade: the flops stand at x = 235 to 241 um. Slot 0 takes island 12 (252 um), slot 1
  island 11 (223 um), both about 23 um from the flops.
- Fast grade: the flops stand at x = 270 um, slot 0 near the bottom edge and slot 1 at y = 20 um.
  Slot 0 takes island 13 (282 um, 20 um away) and slot 1 island 12 (252 um, 26 um away).

The new nets run on M2 to M6 like those of the link reset change, so the frozen layers stay as
above. Each D path gains one or two gates and about 45 um of wire, and the reset path an inverter,
which the count's short paths and the reset pipeline's stage are expected to carry. The flow's
report on the touched endpoints and sign-off's slack check are the measure.

Bench time
~~~~~~~~~~

The twelve runs take 39.8 s alone and 46 s under load, against the plan's 40 s, and sign-off's
gate-level and mutant checks repeat them many times. Release 1.5's cases (``core_clk`` stopped
across a core reset at several restart offsets, a late-starting core clock, and the B handshakes
counted around a short reset) go into the existing core reset run, with a budget of 2 s, and the
same time is taken back from the reads run, whose two 257-block transfers take 18 s. The bench
time in sign-off's report is the measure. In the event the cases cost about 1.5 s and the reads
run gave back 0.4 s: its four transfers past block 255 set a floor under it, and none was dropped
(``runs/m1_metal_eco.rst``). The rate window's checks add a sweep of one access across 67 edges
after a short reset in each slot, 22 to 26 us of simulated time in the core reset run, and
sign-off's bench check then reported 28.2 s of simulation (``runs/m4_rate_window.rst``).

Release 1.6
-----------

Release 1.6 mends four faults of release 1.5 in the link and command paths, in both grades. The
changes touch gates in the link and core domains and add one register per slot, which the spare
cells cannot build in metal, so both grades are laid out afresh from release 1.5's RTL with
``eco/link_and_command_fixes.patch``, by release 1.0's stage scripts in the frozen outline. The
core reset's third stage and the rate window, which release 1.5 built from spares, are then
synthesized cells, and the spare stage adds release 1.4's islands to each new layout. The metal
stage and maps of release 1.5 are not used.

- Decoder. A K.x.7 code is taken only when its 4b block has the opposite disparity of its 6b
  block (1000 after a 6b block of four ones, 0111 after one of two), for K23, K27, K29 and K30.
  K28's blocks were already checked, so no valid code changes meaning.
- Link clock gate. The gate stays open while the card owns the lanes and until the lane direction
  at the pins has followed the ownership (``keep_clock`` from the link), so a DIRSW that hands the
  lanes back after ENABLE is cleared is still decoded. Both come from registers of the link
  domain, as ``link_enable`` does, so the gate's enable stays a timed path of the word clock.
- Command end. A command without response ends, and a set ends, only once ``cmd_sent`` from the
  link core shows that the link has read the command's last entry, seen through the command
  FIFO's pointers. ``cmd_sent`` is registered and falls in the clock after a command is taken, so
  the ADMA, which moves on in that clock, never reads it high for a command still in the FIFO.
  The pointer crossing puts the end at most one word clock before the EOP is at the pins, and a
  CTRL change needs two word clocks to cross, so the command is sent in the mode it was written in.
- Response timer. The count restarts while the command waits in its FIFO with the host owning
  the lanes, at a window grant and at every good block of a read window, and runs otherwise. A
  block of a full-duplex window at 78 MHz takes 6.7 us, far below the 61.5 us count (54.6 us in
  the fast grade), so a card that answers after its window is never timed out, and a card that
  stops sending still is.

The handshake outputs are gated by ``core_rst_n`` itself, and the hand-off timing models carry no
arc from a reset pin (``flow/views.tcl``). In release 1.2 the ECO stage placed the gates at the
east ports. A fresh placement puts them beside the ports' reset synchronizer, 110 um inside the
edge, behind the reset tree that now also reaches the third stage mid-strip. On the first release
1.6 layout the pin's path to seven handshake outputs was 417 ps, up to 37 ps later than the gates'
register paths that the models carry, so the models read optimistic there. The flow now holds
that path to 330 ps (``eco/reset_pin_paths.patch``, flow constraints only). Sign-off's
bound on it is unchanged. The same patch adds the third stage's clear to the flow's 90 ps minimum
delay from the reset pins, which stands in for sign-off's removal check in shift.

The bench's new cases (``eco/bench_1_6.patch``) go into the existing twelve runs. They take the
runs from 24.9 s to 28.8 s in Verilator on a shared machine, within the plan's 40 s, and most of
the added time is the 78 MHz windows of the stop command cases, which must outlast the timeout.

Targets
-------

All targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold checks also at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - target
     - value
     - checked by
   * - core clock
     - 1.066 GHz (0.938 ns)
     - sign-off timing
   * - word clocks
     - 156 MHz and 78 MHz, both through the glitch-free muxes
     - sign-off timing, ``func_full`` and ``func_half``
   * - scan shift
     - 100 MHz
     - sign-off timing, ``scan_shift``
   * - setup uncertainty
     - 30 ps core, 130 ps word clocks and scan
     - constraints
   * - hold uncertainty
     - 10 ps
     - constraints
   * - AXI4 port
     - 450 ps input and output delay
     - sign-off port budgets
   * - configuration port
     - 375 ps input and output delay
     - sign-off port budgets
   * - PHY ports
     - TX valid 2.6 ns before and RX valid 2.6 ns after the word-clock edge at the pin, absolute,
       also at 78 MHz
     - sign-off port budgets
   * - core clock tree
     - insertion under 350 ps, skew under 80 ps
     - clock tree check at SS, TT and FF
   * - word clock trees
     - insertion under 420 ps through the mux, skew under 80 ps
     - clock tree check at SS, TT and FF
   * - grant latency, full duplex, no contention
     - at most 8 word clocks
     - bench run latency (``grant_latency_clocks``)
   * - slot throughput, half duplex, 156 MHz
     - 312 MB/s of line symbols in a window
     - bench run workload (``slot_mbps``)
   * - lane FIFO depth
     - 8, 16 or 32, throughput held at 8
     - elaboration check, depth-8 bench build
   * - glitch-free mux switch
     - no output pulse under 3.2 ns, both directions, both sources running
     - netlist switch test at SS, TT and FF
   * - crossings
     - nothing timed between a mux's two sources except its select synchronizers
     - mux isolation check in each mode, sign-off crossing check
   * - SLVT share
     - at most 25% of cells
     - share check on the routed layout
   * - outline
     - 5:1, starting utilization 53%, fixed at RTL freeze
     - floorplan check, sign-off goals on the die and core
   * - layers
     - M1 to M7 signals, M8 and M9 power
     - routing and grid checks
   * - static IR drop
     - 3% per rail, 3.5 mW per 256x64 macro, 2 mW for the 128x64
     - sign-off drop check
   * - size
     - about 50,000 placed cells and nine SRAM macros
     - synthesis and placement reports

Measured values against these targets are kept in the runs/ table and in the README.
