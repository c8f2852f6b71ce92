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
  into the TX lane FIFOs, the first entry tagged as a window start. The link side holds at that
  entry until the card grants the window, then sends it.
- Reading from the card, the link side decodes the received symbols, passes packet bytes through
  the RX lane FIFOs, and the core side checks each packet and writes its payload into the data
  buffer, from which the AXI master writes it to memory.
- Commands are wrapped with their CRC7 into command packets, which go through their own command
  FIFO, and the card's response packets are parsed on the core side.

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
     - packet build and parse, CRC-16 and CRC7, command tunneling, response parsing, window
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
an extra wrap bit and cross in Gray code, each through two synchronizer flops.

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
comes from a core register. Each leg passes it through two flops on its own source clock, the
second on the falling edge, and a leg may turn on only after the other leg's enable has dropped.
The output is a NAND2 of the two legs' NAND2 gates, all kit cells of one size with equal loads and
fixed against resizing. The leg flops have no reset. Once the select is defined they settle within
two cycles of each source clock, and the link domain's own reset is held until its clock has run
for two cycles (see Resets). The full-rate leg's enable comes back to the core through a
synchronizer as ``STATUS.RATE_IS_FULL``.

The switch test allows no pulse under 3.2 ns at the mux output, and the full-rate half period is
3.205 ns. The mux may therefore distort the duty cycle by at most 5 ps at any corner. Non-inverting kit
gates fall up to 10 ps slower than they rise at SS, which is why both muxes are built from matched
NAND2 stages. The distortion at each corner is measured by the netlist switch test (see runs/).

``sdhc_clock_mux_test`` follows every functional clock and selects ``scan_clk`` when ``test_mode``
is 1. It is built the same way from NAND2 cells, and shift does not depend on the state of a
glitch-free mux.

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
``test_mode`` bypasses every reset synchronizer. Flops use synchronous reset because ASAP7 has no
scan flop with an asynchronous reset.

Because the release of a link reset waits for the link clock, a link domain sees at least two
clocks of reset after the glitch-free mux has settled.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset asserted alone
     - effect
   * - ``core_rst_n``
     - Every core register returns to its reset value, and both link domains are reset with it.
       ``cfg_req_ready``, ``cfg_rsp_valid``, the AXI valids, ``m_axi_rready`` and
       ``m_axi_bready`` are gated low by the pin from the moment it is asserted. Nothing is
       offered or accepted from then on. After release ``cfg_req_ready`` depends only on the core
       reset. A slot answers START and CMD with SLVERR until its link is out of reset. The NoC
       router port must be reset with ``core_rst_n``, since open AXI bursts are lost.
   * - ``phyN_rst_n``
     - Link domain N is reset, and slot N's core side (link core, core side of its FIFOs, ADMA N,
       data buffer N pointers) is held in reset until the link's ready flag has crossed back. A busy
       ADMA ends with ``INT_STATUS.ABORTED``. The AXI master keeps its own per-slot counts, drops
       the slot's returning read data and completes its open write bursts with ``WSTRB`` zero.
       ``STATUS.LINK_READY`` is 0, START and CMD are answered SLVERR, and
       ``INT_STATUS.LINK_RESET`` is set when the link is ready again. The slot's registers keep
       their values. The other slot runs on undisturbed.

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
write into the old word. We therefore keep our own models of both (a write replaces the word, read
data follows the clock edge with ``ce_in`` 1) in ``models/`` and keep the kit's out of all file
lists. SRAM outputs are registered before any logic.

A data buffer word address (0 to 511) selects bank 0 or 1 by its bit 0 and the row by bits 8 to 1.
The AXI side has priority. Because consecutive words alternate banks, the link side waits at most
one clock. A 256-beat AXI burst into one bank would otherwise hold the link side for 240 ns, against
51 ns of reserve in a depth-8 FIFO at full rate.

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

Throughput
~~~~~~~~~~

A slot puts one symbol per lane on the wire in every word clock of a window, because the packets of
a window follow each other with no idle symbol. We count each symbol as one byte of line rate, with
framing and CRC included. In half duplex at 156 MHz both lanes carry one direction, which gives
2 x 156 M = 312 MB/s within a window. In full duplex each direction has one lane, 156 MB/s. Half
rate halves both.

For information, a full window in half duplex takes 16 x 261 = 4,176 word clocks (SOP and EOP one
clock each, 518 header, payload and CRC bytes in 259 clocks), which carries 8 KB of payload at
306 MB/s. The flow-control exchange and the direction switches between windows lower the payload
rate further. The workload run reports both.

Both slots together need 0.62 GB/s of the AXI port's 17.1 GB/s (16 bytes at 1.066 GHz). A data
buffer access moves 16 bytes and the link side needs at most 2 bytes per word clock, so the link
side uses a bank in at most one core clock of 54.

Lane FIFO depth
~~~~~~~~~~~~~~~

``LANE_FIFO_DEPTH`` is 8, 16 or 32. Gray pointers need a power of two, and any other value stops
elaboration. We plan 16 and set the final value after the first synthesis to come nearest
50,000 placed cells. The eight lane FIFOs hold 8 x depth x 11 bits. Each step of depth moves the
cell count by roughly the storage flops and their read multiplexers, about 1,400 cells from 8 to 16
and 2,800 from 16 to 32.

Throughput must hold at depth 8. The TX reader takes one entry per word clock, and the core side
writes up to one per core clock. The refill loop is the read pointer through two core flops (at
most three core clocks, 2.8 ns), the core side's buffer read and FIFO write (budgeted at ten core
clocks, 9.4 ns) and the write pointer through two word-clock flops (at most three word clocks,
19.2 ns), about 31 ns in all. Eight entries last 51 ns at 156 MHz, and the FIFO does not run dry
inside a window while the window's payload is in the buffer. The RX FIFOs are read faster than they
are written, and a read window is granted only with 8 KB free in the buffer. A second simulation
target builds the testbench at depth 8.

Floorplan
---------

Outline
~~~~~~~

The outline comes from the cell estimate and is restated from synthesis before RTL freeze.

- 12,000 scan flops at 0.3645 um2 give 4,374 um2, and 38,000 other cells at about 0.10 um2 give
  3,800 um2. The nine macros take 5,979 um2. The total is 14,153 um2.
- At the starting utilization of 53% the core is 26,704 um2, which at 5:1 is 366 x 73 um.
- The estimate counts all 50,000 placed cells, tree and repair buffers included, so the synthesized
  netlist at the floorplan will sit a little under 53%. Taps, the clock trees, repair and hold
  buffers then add 8 to 15 points.

Zones
~~~~~

The strip runs west to east between the image pipeline (north) and the video codec (south), with no
pins on the long edges. The PHYs are at the west end and the NoC router at the east end, and the
zones follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - zone
     - x (um)
     - contents
   * - link
     - 0 to 50
     - slot 0 link domain in the north half and slot 1 in the south half, each in its own placement
       region. The clock muxes are placed within 10 um of their clock pins.
   * - packet
     - 50 to 100
     - each slot's ``sdhc_link_core`` and the core side of its FIFOs, slot 0 north, slot 1 south
   * - buffers
     - 100 to 286
     - four macro pairs flush with the north edge (slot 0 bank 0, slot 0 bank 1, slot 1 bank 0,
       slot 1 bank 1), and the south band below them
   * - NoC
     - 286 to 366
     - descriptor SRAM flush north, both ADMA engines, the AXI master and the registers

Each macro pair is an MY macro and an R0 macro with their pin edges facing across a 10 um channel
that carries routing only (placement blockage), and the pairs are 4 um apart. A pair is therefore
2 x 16.72 + 10 = 43.44 um wide and the four take 185.8 um. The macros are 42 um tall, which leaves
a 31 um band to the south. That band holds each bank's address and data registers and the SRAM hold
buffers under its pair, the 128-bit buses with their pipeline registers, and the core clock trunk.
The SRAM inputs need 50 ps of hold at all corners, and we budget about 1,000 cells of registers and
hold buffers under each pair. Macro halos are 2 um, and each row that holds cells has a tap within
30 um.

In R0 and MY the read-data pins sit in the macro's lower 18 um, next to the band, while address,
enables and clock are in the top 4 um, about 40 um from it. We accept the longer wires on those
ten control nets to keep the 64 read-data bits short.

The longest core paths run from a slot 0 bank to the AXI registers, about 270 um (roughly 150 ps at
SS). They get register slices in the south band, placed in RTL from placed timing.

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

The east edge is 73 um long. With its pins alternating between M4 and M6 it holds about 283 pins
per layer, one per 0.26 um, which is every fifth M4 track and every fourth M6 track. The core clock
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
     - pin and test mux at mid-height of the east edge, a buffered trunk westward in the south band
       on M6 and M7 (double width and spacing), taps driving local trees
     - under 350 ps, to match the NoC's leaf latency
     - under 80 ps
   * - link 0, link 1
     - inside the slot's placement region, from the PHY clock pins through both muxes
     - under 420 ps
     - under 80 ps

Both targets hold at SS and FF, over flops, clock gates and SRAM clock pins. The core tree has to
span the whole 366 um strip within its insertion cap, which is why the trunk runs in the south band
with no cells competing for its tracks. Clock gates (``ICGx1``, test enable from ``scan_en``) stop
each slot's link logic and its buffer's SRAM clocks while ``CTRL.ENABLE`` is 0 and the slot is out
of reset. Measured insertion and skew are recorded in runs/.

Power grid
----------

The grid has VDD and VSS only. M1 and M2 follow the rows. M5 (vertical) and M6 (horizontal) straps
feed the rows and cross the macros' M4 supply pins. M8 (horizontal) and M9 (vertical) carry the
block's mesh and its supply pins. Signals stay on M2 to M7. The SoC feeds the block from bump sites
on its M9 straps, which we model as sign-off sources every 50 um along the strip at mid-height,
alternating between the rails. Each rail is thus fed at 100 um intervals.

The static drop may be at most 3% of the supply on each rail, 18.9 mV at 0.63 V. We size the grid
as follows.

- Power. The eight 256x64 macros take 3.5 mW each and the 128x64 takes 2 mW, 30 mW in all. We
  estimate the logic at 10 mW. About 10,000 core-domain flops and clock gates at about 1 fF each
  with their share of the tree give 4.2 mW at 1.066 GHz, 50,000 cells at about 1.2 fF and 10%
  activity give 2.5 mW, the link domains add under 0.5 mW and leakage at SS with at most 25% SLVT
  is 1 to 2 mW. The sum, 40 mW, is 63.5 mA per rail at 0.63 V. The workload run replaces the logic
  estimate.
- Densest slice. In the buffer zone the macros put 28 mW on 186 um, and with the logic the load is
  about 0.28 mA per um of strip, so each feed point there serves about 28 mA.
- Top mesh. The kit's RC setup gives no resistance for M8 and M9. We take M6's 0.38 ohm per
  square, which overstates the drop on the thicker layers. A resistive sheet model of the strip with
  the macro and logic currents above and point feeds at mid-height gives 12.2 mV at the north edge
  near x = 182 um when each rail takes 46% of M8 and of M9. We use straps 4.0 um wide at an 8.64 um
  pitch per rail on both layers.
- Straps. M5 straps 0.12 um wide and M6 straps 0.288 um wide, each at 5.4 um per rail, put at least
  three straps of each rail across each 16.72 um macro. With stacked vias at each of the 544
  M5/M8 crossings per rail and four cuts per via level, the stack from M8 to M5 drops about 0.8 mV.
  A 256x64 macro draws 5.6 mA through about 160 M5/M4 crossings, about 0.4 mV.
- Rows. The M1 and M2 rails together have 28 ohm per um. At four times the average logic current
  density they drop under 0.1 mV between straps 5.4 um apart, and the stack from M2 to M5 adds about
  0.2 mV.

That is about 13.6 mV of the 18.9 mV budget, leaving about 5 mV for the logic estimate and the top
metal resistance. The drop at the grid step and at sign-off is recorded in runs/ (to be measured
after placement). If the margin goes, the first remedy is more feed points per bump site, which the
SoC team must agree to.

Scan
----

All functional flops are swapped to ``SDFH*`` scan flops after the floorplan and stitched by
placement into eight chains. Shift runs at 100 MHz from ``scan_clk`` through the test muxes. No
chain mixes clock domains, so no lockup latches are needed.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
   * - 0 to 5
     - core, balanced
   * - 6
     - slot 0 link domain
   * - 7
     - slot 1 link domain

Two groups of flops stay off the chains.

- The reset synchronizer flops (``u_core_rst``, ``u_slot0/u_link_rst``, ``u_slot1/u_link_rst``).
  They are asserted asynchronously, which no ASAP7 scan flop supports, and ``test_mode`` bypasses
  them.
- The glitch-free mux leg flops (``u_slot0/u_clk_mux``, ``u_slot1/u_clk_mux``). They are clocked
  by the PHY source clocks ahead of the test mux, and the second flop of each leg runs on the
  falling edge.

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, so that shift paths get hold
repair and the registers behind clock gates stay timed. Only the sign-off ``scan_shift`` constraints
fix them. There the scan enable is set to 1 on the scan flops' SE pins, not on the ``scan_en``
port, because an ICG with its test enable held at 1 passes no clock edge in the timer and the
registers behind it would drop out of the shift timing. The run fails if any scan flop is left
without ``scan_clk``. Chain lengths are recorded at the stitch step in runs/.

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

The models found four faults in the first set of rules, and we changed the rules as follows.

- In half duplex, a host that sent FCREQ once per staged window deadlocks when the card hands the
  lanes back without a grant. The host then owns the lanes with nothing left to send and keeps
  them. The host now sends FCREQ once in every turn in which it holds a staged window without a
  grant, and the card must hand the lanes back as soon as it owes no response and no granted read
  window.
- A grant that the card sent before it saw an abort can reach the host after the abort handshake
  has dropped the pending grant. Held over, it starts the next write transfer's first window before
  the card has granted it. The host now drops its pending grant whenever it sends a command packet.
  After an abort, software must send a command (normally a stop command) and wait for its response
  before the next START.
- An FCRDY that the core had asked for just before an abort went out after the stop command and
  reached a card with no read transfer. The abort handshake now also drops an FCRDY not yet sent.
- After an abort, the rest of a read window still on the way reaches a host that expects none. The
  host now drops data packets without an error from the abort until the next response.

We also decided these points, and the models check them.

- The abort completes only when no command response is outstanding, so at most one command is in
  flight and a late response cannot be taken for the stop command's.
- The abort discards a queued command that has not started. The models pass either way, and
  discarding keeps the aborted transfer off the lanes entirely.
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
     - ``collisions``
     - FCREQ in every host turn, the window sent once granted
   * - write aborted between CMD and RES, the card grants after the abort, stop command, next
       write
     - ``stall_abort``
     - the next write's first window waits for a fresh grant
   * - read with an FCRDY requested just before an abort, stop command
     - ``stall_abort``
     - no FCRDY after the stop command
   * - abort inside a read window, stop command cuts the window
     - ``stall_abort``
     - rest of the window dropped, UNEXPECTED not set
   * - abort with a command response outstanding, stop command
     - ``stall_abort``
     - RESP_INDEX shows the stop command's index
   * - card sends a second FCRDY before the first window's SOP
     - ``errors``
     - UNEXPECTED set, grant dropped, one window sent
   * - two back-to-back windows, the card grants again as soon as it sees the first SOP
     - ``latency``
     - each grant used once, UNEXPECTED not set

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
     - clock tree reports, sign-off
   * - word clock trees
     - insertion under 420 ps through the mux, skew under 80 ps
     - clock tree reports, sign-off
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
     - netlist switch test
   * - crossings
     - nothing timed between a mux's two sources except its select synchronizers
     - per-mode timing and crossing check
   * - SLVT share
     - at most 25% of cells
     - cell count after routing
   * - outline
     - 5:1, starting utilization 53%, fixed at RTL freeze
     - floorplan check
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
