Bergamot-SDHC interface
=======================

The block has a configuration port and an AXI4 master port on its east edge, one PHY port per
slot on its west edge, and a test port. Software programs a slot through registers reached by
configuration packets, the ADMA engines move descriptors and data over AXI, and each slot talks to
its card over two lanes of 8b/10b symbols. Port timing budgets are listed with the targets in
``plan.rst``.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.066 GHz, shared with the NoC
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously. It also resets both link domains.
   * - ``phyN_clk_full``
     - in
     - 1
     - PHY N word clock at 156 MHz (1.56 Gb/s), N = 0, 1
   * - ``phyN_clk_half``
     - in
     - 1
     - PHY N word clock at 78 MHz (0.78 Gb/s)
   * - ``phyN_rst_n``
     - in
     - 1
     - link N reset, active low, asserted asynchronously

Configuration port (core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_req_valid``
     - in
     - 1
     - request flit valid
   * - ``cfg_req_ready``
     - out
     - 1
     - request flit accepted. Low while the core is in reset (see Resets).
   * - ``cfg_req_data``
     - in
     - 32
     - request flit
   * - ``cfg_req_last``
     - in
     - 1
     - last flit of the request
   * - ``cfg_rsp_valid``
     - out
     - 1
     - response flit valid. Low while the core is in reset.
   * - ``cfg_rsp_ready``
     - in
     - 1
     - response flit taken
   * - ``cfg_rsp_data``
     - out
     - 32
     - response flit
   * - ``cfg_rsp_last``
     - out
     - 1
     - last flit of the response
   * - ``cfg_irq``
     - out
     - 2
     - level interrupt of slot 0 (bit 0) and slot 1 (bit 1)

AXI4 master (core clock)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``m_axi_awid``, ``m_axi_arid``
     - out
     - 4
     - bit 0 slot, bit 1 set for a descriptor fetch, bits 3 and 2 zero
   * - ``m_axi_awaddr``, ``m_axi_araddr``
     - out
     - 64
     - byte address, 16-byte aligned
   * - ``m_axi_awlen``, ``m_axi_arlen``
     - out
     - 8
     - beats minus one, at most 255
   * - ``m_axi_awsize``, ``m_axi_arsize``
     - out
     - 3
     - always 3'b100 (16 bytes)
   * - ``m_axi_awburst``, ``m_axi_arburst``
     - out
     - 2
     - always 2'b01 (INCR)
   * - ``m_axi_awcache``, ``m_axi_arcache``
     - out
     - 4
     - always 4'b0011
   * - ``m_axi_awprot``, ``m_axi_arprot``
     - out
     - 3
     - always 3'b000
   * - ``m_axi_awvalid``, ``m_axi_arvalid``
     - out
     - 1
     - low while the core is in reset
   * - ``m_axi_awready``, ``m_axi_arready``
     - in
     - 1
     -
   * - ``m_axi_wdata``
     - out
     - 128
     -
   * - ``m_axi_wstrb``
     - out
     - 16
     - all ones, except on beats that a slot's buffer did not supply because the slot's link went
       into reset, which are all zeros
   * - ``m_axi_wlast``
     - out
     - 1
     -
   * - ``m_axi_wvalid``
     - out
     - 1
     - low while the core is in reset
   * - ``m_axi_wready``
     - in
     - 1
     -
   * - ``m_axi_bid``, ``m_axi_rid``
     - in
     - 4
     -
   * - ``m_axi_bresp``, ``m_axi_rresp``
     - in
     - 2
     - SLVERR or DECERR is an error of the slot in the ID
   * - ``m_axi_bvalid``
     - in
     - 1
     -
   * - ``m_axi_bready``
     - out
     - 1
     - low while the core is in reset
   * - ``m_axi_rdata``
     - in
     - 128
     -
   * - ``m_axi_rlast``
     - in
     - 1
     -
   * - ``m_axi_rvalid``
     - in
     - 1
     -
   * - ``m_axi_rready``
     - out
     - 1
     - low while the core is in reset

PHY N (link clock N)
~~~~~~~~~~~~~~~~~~~~

Every PHY port is timed to the word clock that the slot's rate selects, at the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``phyN_rx_sym0``
     - in
     - 10
     - lane 0 received symbol
   * - ``phyN_rx_sym1``
     - in
     - 10
     - lane 1 received symbol
   * - ``phyN_tx_sym0``
     - out
     - 10
     - lane 0 transmitted symbol, registered
   * - ``phyN_tx_sym1``
     - out
     - 10
     - lane 1 transmitted symbol, registered
   * - ``phyN_lane_dir``
     - out
     - 2
     - bit L set while the host drives lane L, registered
   * - ``phyN_rate_full``
     - out
     - 1
     - 1 for 1.56 Gb/s, 0 for 0.78 Gb/s, registered from the synchronized rate select

While link N is in reset, both transmit ports show K28.5 in its RD- form (``10'h17C``),
``phyN_lane_dir`` is 2'b11 and ``phyN_rate_full`` is 1. In the first word clock after the release
both lanes show K28.5 in its RD+ form (``10'h283``), and the encoder then continues from RD-, so
the running disparity on the line is unbroken. ``phyN_rate_full`` follows the synchronized
CTRL.RATE_FULL from the third word clock after the release and ``phyN_lane_dir`` follows
CTRL.FULL_DUPLEX from the fourth, and until then both keep their reset values.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``scan_clk``
     - in
     - 1
     - shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - shift enable and clock-gate test enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` in every clock's test mux and bypasses the reset synchronizers, 0 in
       functional use
   * - ``scan_in``
     - in
     - 8
     - chain inputs, chains 0 to 5 core, 6 slot 0 link, 7 slot 1 link
   * - ``scan_out``
     - out
     - 8
     - chain outputs, 0 in the RTL, connected when the chains are stitched

Configuration packets
---------------------

A read request is one flit and a write request two. Each request is answered on the response
channel. Requests are served one at a time and in order. The next request's header is not accepted
before the last flit of the previous response has been taken. The latency from request to response
is not specified, and a testbench must not rely on it.

.. list-table:: Request header flit
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - opcode: 2'b01 read, 2'b10 write
   * - [29:24]
     - tag, echoed in the response
   * - [23:12]
     - must be 0
   * - [11:2]
     - word address (byte address bits 11 to 2)
   * - [1:0]
     - ignored

A write's second flit carries the data and has ``cfg_req_last`` 1.

.. list-table:: Response header flit
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - opcode of the request
   * - [29:24]
     - tag of the request
   * - [23:2]
     - 0
   * - [1:0]
     - status: 2'b00 OKAY, 2'b10 SLVERR, 2'b11 DECERR (no register at this address)

A read response always has a second flit with the read data (0 on any error) and ``cfg_rsp_last``
1. Every other response is the header alone with ``cfg_rsp_last`` 1. A request that is malformed
is consumed up to and including its flit with ``cfg_req_last`` 1, has no effect, and is answered as
follows.

.. list-table::
   :header-rows: 1

   * - request
     - status
     - response
   * - opcode 2'b00 or 2'b11
     - SLVERR
     - header alone
   * - bits [23:12] not 0
     - SLVERR
     - as for its opcode
   * - write header with ``cfg_req_last`` 1 (no data)
     - SLVERR
     - header alone
   * - write with more than one data flit
     - SLVERR
     - header alone
   * - read header with ``cfg_req_last`` 0
     - SLVERR
     - header and a data flit of 0
   * - well-formed, no register at the address
     - DECERR
     - as for its opcode

Registers
---------

Registers are 32 bits wide at byte addresses. Slot N's registers start at 0x100 + 0x100 x N.
Unused bits read 0. A write to a read-only register has no effect and is answered OKAY. A read of
a write-only register returns 0 and OKAY. Any address not listed is answered DECERR.

.. list-table:: Block registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5D4C0001
     -
   * - 0x004
     - CAPS
     - RO
     - 0x0000_0210 at depth 16
     - [7:0] ``LANE_FIFO_DEPTH``, [11:8] number of slots (2)
   * - 0x008
     - IRQ
     - RO
     - 0
     - [1:0] the ``cfg_irq`` lines

.. list-table:: Slot registers (offset from the slot base)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0x2
     - [0] ENABLE, [1] RATE_FULL, [2] FULL_DUPLEX, [3] ABORT
   * - 0x04
     - STATUS
     - RO
     -
     - [0] LINK_READY, [1] BUSY, [2] RATE_IS_FULL, [3] HOST_OWNS_LANES, [4] ABORTING,
       [5] CMD_OPEN, [6] RATE_SWITCHING, [11:8] TX_WINDOWS
   * - 0x08
     - INT_STATUS
     - W1C
     - 0
     - [0] XFER_DONE, [1] CMD_DONE, [2] ERROR, [3] ABORTED, [4] LINK_RESET
   * - 0x0C
     - INT_ENABLE
     - RW
     - 0
     - same bits as INT_STATUS
   * - 0x10
     - ERR_STATUS
     - W1C
     - 0
     - [0] CRC16, [1] CRC7, [2] BAD_SYMBOL, [3] UNEXPECTED, [4] AXI_RESP, [5] DESC,
       [6] RX_OVERFLOW, [7] TIMEOUT
   * - 0x14
     - DESC_ADDR_LO
     - RW
     - 0
     - [31:4] descriptor chain address bits 31 to 4, [3:0] read 0
   * - 0x18
     - DESC_ADDR_HI
     - RW
     - 0
     - descriptor chain address bits 63 to 32
   * - 0x1C
     - START
     - WO
     -
     - [0] 1 starts the ADMA at DESC_ADDR
   * - 0x20
     - CMD_ARG
     - RW
     - 0
     - argument of a direct command
   * - 0x24
     - CMD
     - WO
     -
     - [5:0] index, [6] RESP_EXPECTED. A write issues a direct command without data, also
       during a data phase (see CMD_OPEN).
   * - 0x28
     - RESP_STATUS
     - RO
     - 0
     - status word of the last response
   * - 0x2C
     - RESP_INDEX
     - RO
     - 0
     - [5:0] index of the last response
   * - 0x30
     - XFER_BLOCKS
     - RO
     - 0
     - blocks completed in the current or last transfer

Fields
~~~~~~

- ENABLE turns the slot on. While it is 0, START and CMD are refused and the slot's data buffer
  is clock-gated. The link logic is clock-gated once the host owns the lanes and
  ``phyN_lane_dir`` has followed. In half duplex the link therefore keeps its clock after ENABLE
  is cleared until the card's DIRSW has handed the lanes back, and until then it still follows
  RATE_FULL and FULL_DUPLEX.
- RATE_FULL selects the 156 MHz word clock when 1 and the 78 MHz one when 0. RATE_IS_FULL is 1
  while the full-rate leg of the glitch-free mux is on. A 0 does not show that the half-rate leg is
  on yet. ``phyN_rate_full`` follows the select once it has crossed into the link domain.
- RATE_SWITCHING is 1 while a rate switch is in progress and for 63 core clocks after the core
  leaves reset (see Rate switch), and 0 otherwise.
- FULL_DUPLEX selects full duplex when 1 and half duplex when 0.
- ABORT is written 1 to stop a busy slot and reads 1 until the abort has completed, when
  INT_STATUS.ABORTED is set. Written while the slot is not busy it has no effect and reads 0. The
  write must leave the other CTRL fields unchanged (see Access rules).
- BUSY is 1 while the ADMA runs a chain, while a direct command is in progress and during an
  abort. ABORTING is 1 from an abort request until the slot is idle again.
- HOST_OWNS_LANES is 1 while the host owns the lanes in half duplex, and 1 in full duplex.
- CMD_OPEN is 1 when a write to CMD would be accepted now. That is the case while the slot is
  enabled, ready, not busy and not aborting, and while the ADMA is in the data phase of a set with
  no other command or response outstanding. The data phase runs from the set's response (or from
  the command, without RESP_EXPECTED) until the link has moved the set's last block. For a write,
  the last block counts as moved once the link has read its EOP from the TX lane FIFO. The EOP is
  at ``phyN_tx_sym0`` at most two word clocks after XFER_DONE is set. After an accepted CMD write
  CMD_OPEN is 0 until the direct command has ended.
- TX_WINDOWS counts, modulo 16 and in binary, the windows that the link has started sending since
  the link reset.
- RESP_STATUS and RESP_INDEX are loaded with every response that sets CMD_DONE.
- XFER_BLOCKS counts, in a write, the blocks whose packets have been written into the TX lane
  FIFOs, and in a read, the blocks received with a good CRC-16. It restarts at 0 with each
  command that has data.
- ``cfg_irq[N]`` is the OR of slot N's INT_STATUS bits that are enabled in INT_ENABLE.
- Writing 1 to a W1C bit clears it, and writing 0 has no effect. ERR_STATUS bits do not raise an
  interrupt by themselves. Each error that sets one also sets INT_STATUS.ERROR.

Access rules
~~~~~~~~~~~~

- A write to START is answered SLVERR and has no effect while LINK_READY is 0, ENABLE is 0, BUSY
  is 1 or ABORTING is 1. A write to CMD is answered SLVERR and has no effect while CMD_OPEN is 0.
  This holds whatever the written data. A START with bit 0 equal to 0 that is accepted starts
  nothing. The register file treats the slot as busy from the clock after an accepted START (bit 0
  set) or CMD, before BUSY has reached it, so no request can slip in between.
- A write to CTRL while BUSY is 1 that changes RATE_FULL or FULL_DUPLEX, or that clears ENABLE
  while BUSY or ABORTING is 1, is answered SLVERR and leaves CTRL unchanged, ABORT included.
  ENABLE may not be cleared during an abort because the link's clock gate would stop the abort
  handshake.
- RATE_FULL and FULL_DUPLEX must be changed with the slot idle and both of its PHY clocks running.
  The link may see its clock stop for a few cycles during the switch.
- A write to CTRL that changes RATE_FULL while RATE_SWITCHING is 1 is answered SLVERR and leaves
  CTRL unchanged, ABORT included, whatever its other fields. A write during the switch that keeps
  RATE_FULL is treated as at any other time.
- A direct command sends CMD_ARG with the index and RESP_EXPECTED given. With RESP_EXPECTED it
  ends when the response arrives, which sets CMD_DONE, or when the response timeout expires (see
  Errors). Without it, it ends when the link has read its last symbol from the command FIFO, at
  most one word clock before the command's EOP is at ``phyN_tx_sym0``, and CMD_DONE is not set.
  BUSY falls when the command ends. A change of CTRL takes at least two word clocks to reach the
  link, so the command goes out whole, at the rate and in the duplex mode in which it was written.
- A direct command written during a data phase (normally a stop command) goes out through the
  command FIFO, ahead of a window that waits for its grant, and its response sets RESP_STATUS,
  RESP_INDEX and CMD_DONE as usual. The data phase is not changed by it, so software then writes
  CTRL.ABORT to end the transfer. Software must wait for CMD_DONE or ERR_STATUS.TIMEOUT before it
  writes CTRL.ABORT, because a response that arrives during an abort is not reported. The set does
  not end before the direct command has ended.

Rate switch
~~~~~~~~~~~

A write to CTRL that changes RATE_FULL starts a rate switch in the slot's glitch-free mux. The switch
is in progress, and RATE_SWITCHING reads 1, while either of the following holds:

- RATE_FULL changed by a write in this clock or in one of the 63 clocks before it (64 clocks, 60.0 ns
  at 1.066 GHz), or the core has left reset less than 63 clocks ago.
- The mux's legs do not match RATE_FULL, that is, the leg that RATE_FULL selects is not yet on or
  the other leg is not yet off. Each leg's enable is brought into the core domain through a
  two-flop synchronizer and one register. RATE_IS_FULL is the full-rate leg's.

With both PHY clocks running, the 64 clocks cover the mux's handshake with both leg synchronizers
taking one more source cycle to resolve, and the slower source at 78 MHz, so the first condition
ends the switch. In the fast grade, at 1.2 GHz, the 64 clocks are 53.3 ns, and with the four
clocks by which the core sees a leg they cover the handshake only for sources within about 1% of
nominal. With slower sources the second condition ends the switch. The legs reach the register
file later than they change, so the second condition cannot end a switch before the mux has
finished either. It holds the switch open while a source
clock is stopped and the mux cannot finish, whichever leg the stopped source belongs to.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event during a switch
     - outcome
   * - CTRL write that changes RATE_FULL
     - SLVERR, CTRL unchanged, no abort started
   * - CTRL write that keeps RATE_FULL
     - as at any other time (for example, ENABLE may be set)
   * - first CTRL write that changes RATE_FULL after RATE_SWITCHING has fallen
     - accepted, and a new switch starts
   * - ``core_rst_n`` asserted
     - every core register returns to its reset value and RATE_FULL to 1, without waiting for the
       switch. The count of the first condition restarts at its full length and runs out 63 core
       clocks after the core has left reset. A STATUS read or CTRL write whose request the
       configuration port takes up to the 64th rising edge of ``core_clk`` after the pin rises
       sees RATE_SWITCHING 1, and a change of RATE_FULL in it is refused. One taken from the 71st
       edge on sees the legs alone, so RATE_SWITCHING then reads 1 only until the full-rate leg is
       on and the half-rate leg off. Between the two edges the outcome depends on the edge that
       takes the release (see Resets). With both word clocks running, a request that the
       half-rate leg's first stage took before the release can still turn that leg on, within one
       half-rate cycle, before the mux turns back, and the count covers that time. A switch to half
       rate is turned back while it is in progress, and the mux can pass both clocks
       for up to one cycle of each source. Both link domains are in reset from the assertion, so
       no state survives from those cycles. A core reset held for at least 64 core clocks keeps
       them in reset until the mux has settled. A shorter one can release them on a clock that the
       mux passes while it settles, after one clean clock of reset.
   * - ``phyN_rst_n`` asserted
     - the register file and the mux are not reset. The switch goes on and ends as without the
       reset, and RATE_SWITCHING and the refusal of RATE_FULL changes stay as above.
   * - the old source stops before its leg has turned off
     - the mux keeps the old leg, now without a clock. The old leg stays on, so the switch stays in
       progress and RATE_FULL changes are refused until the source runs again and the switch
       completes. A core reset ends the refusal in a switch from full rate, where the full-rate leg
       is still on and RATE_FULL returns to 1, 63 core clocks after the core has left reset. In a
       switch from half rate the half-rate leg stays on, and the refusal goes on after a core reset
       until the half-rate source runs.
   * - the new source stops before its leg has turned on
     - the mux gives no clock, the new leg stays off, and the switch stays in progress until the
       source runs again and the switch completes. A change back is refused until then, so a
       request held in the new leg's first stage is always taken to the end before the other leg
       can be asked for again.
   * - a source stops with a request held in its leg's first stage, and ``core_rst_n`` is then
       asserted
     - RATE_FULL returns to 1. In a switch to half rate the full-rate leg comes on again while the
       half-rate leg's first stage still holds the request, and the switch ends once the full-rate
       leg is on and the count has run out. When the half-rate source restarts, its leg can be on
       beside the full-rate leg for up to one half-rate cycle, after the link domain has left its
       reset, and RATE_SWITCHING reads 1 again while it is on, with no write. The integration notes
       ask for both word clocks to run through a core reset.

The mux has no reset, so a core reset leaves its legs as they were, and the register file follows
them again from the third core clock after the core has left reset, before a response can carry
them. Only a PHY clock that has not run since power-up leaves the legs at either value, and
RATE_SWITCHING can then read 1 after the first core reset until both clocks run.

The two slots switch independently, and a write to one slot's CTRL never refuses or delays the
other's. Release 1.0 of the block does not have RATE_SWITCHING, and does not refuse a second change
inside a switch. In release 1.1 the second condition is only RATE_IS_FULL differing from RATE_FULL,
so a switch to half rate whose half-rate source stops before its leg is on ends after 64 clocks,
and a change back is then accepted. Before release 1.5 a core reset clears the count, so after a
reset in the middle of a switch to half rate RATE_SWITCHING can read 0 while a request waits in the
half-rate leg's first stage, and a change of RATE_FULL after that read can still be refused.

Link framing
------------

Symbols
~~~~~~~

Each lane uses the standard 8b/10b code with its own running disparity, which starts at RD- after
the link reset and is kept across direction switches. ``phyN_tx_symL[0]`` is the bit sent first,
and the ten bits are sent in the usual order a b c d e i f g h j, so ``tx_sym[9:0]`` is
{j, h, g, f, i, e, d, c, b, a}. The receive ports use the same order.

.. list-table::
   :header-rows: 1

   * - symbol
     - code
     - use
   * - IDL
     - K28.5
     - sent on every lane the host drives when it has nothing to send, never inside a packet or a
       window
   * - SOP
     - K27.7
     - start of packet
   * - EOP
     - K29.7
     - end of packet
   * - FCREQ
     - K28.1
     - the sender has a window staged and holds no grant
   * - FCRDY
     - K28.3
     - the receiver grants one window
   * - DIRSW
     - K28.6
     - half duplex: the sender hands the lanes to the other side

The receiver keeps a running disparity per lane and takes it from every symbol it decodes, so a
lane that was turned around resynchronizes on its first symbol. Control symbols are recognized at
either running disparity, and a wrong disparity counts only on a data symbol inside a packet. A
K.x.7 code is valid only with its 4b block of the opposite disparity to its 6b block, so mixed
forms such as 001001 1000 (``10'h064`` at the receive port) and 110110 0111 (``10'h39B``) are
invalid codes at either running disparity.

.. list-table:: Receive rules
   :header-rows: 1
   :widths: 30 70

   * - symbol received
     - effect
   * - inside a packet, data symbol with a valid code and the right disparity
     - packet byte
   * - inside a packet, valid EOP
     - ends the packet, whatever came before it
   * - inside a packet, any other symbol (SOP and the other control symbols included, an invalid
       code, a data symbol with the wrong disparity)
     - bad symbol. ERR_STATUS.BAD_SYMBOL and INT_STATUS.ERROR are set, the packet runs on to its
       EOP and is then dropped with no further error.
   * - outside a packet, SOP
     - starts a packet
   * - outside a packet, FCRDY
     - a grant, taken from lane 1 in full duplex and from lane 0 in half duplex
   * - outside a packet, DIRSW in half duplex
     - the card hands the lanes back, taken from lane 0
   * - outside a packet, anything else (data symbols, invalid codes, EOP, IDL, FCREQ, DIRSW in full
       duplex, FCRDY and DIRSW on the other lane)
     - ignored

In full duplex the host listens on lane 1 only.

Lanes and duplex
~~~~~~~~~~~~~~~~

In full duplex lane 0 carries host to card and lane 1 card to host, and ``phyN_lane_dir`` is 2'b01.
The host sends IDL on lane 1's transmitter.

In half duplex both lanes carry one direction. Byte k of a packet (header, payload and CRC counted
from 0) goes on lane k mod 2, and SOP, EOP, FCREQ, FCRDY and DIRSW go on both lanes in the same
word clock. Every packet has an even length. The host owns the lanes after a link reset
(``phyN_lane_dir`` 2'b11). In half duplex the host ignores its receive pins whenever it owns the
lanes, after a link reset as after the card's DIRSW.

- The host hands the lanes over by sending DIRSW as the last symbol it drives. ``phyN_lane_dir`` is
  2'b00 from the next word clock. The host ignores its receive pins until the lanes have been
  turned around for one full word clock, so the card may drive from the second word clock after
  the host's DIRSW at the host's pins.
- The card hands the lanes back with DIRSW. Symbols received after that DIRSW are ignored, and the
  host may transmit from the word clock after it has decoded it.
- A lane that the host does not drive keeps its transmit running disparity for the host's next
  turn.
- A received packet whose EOPs are not in the same place on both lanes, as with an odd byte
  count, sets ERR_STATUS.UNEXPECTED. The lane that is behind is read up to its EOP and the packet
  is dropped.

Packets
~~~~~~~

A packet is SOP, four header bytes, the payload, two CRC-16 bytes and EOP.

.. list-table::
   :header-rows: 1

   * - type (header byte 0)
     - direction
     - header bytes 1 to 3
     - payload
   * - 0x01 CMD
     - host to card
     - byte 1: [0] DATA_FOLLOWS, [1] WRITE (host to card). Bytes 2 and 3: block count, big-endian.
     - 6 bytes: {2'b01, index}, argument bits 31 to 0 in four bytes from the top, {CRC7, 1'b1}
   * - 0x02 RES
     - card to host
     - 0
     - 6 bytes: {2'b00, index}, status bits 31 to 0 in four bytes from the top, {CRC7, 1'b1}
   * - 0x03 DATA
     - either
     - byte 1: [0] LAST_IN_WINDOW. Bytes 2 and 3: block number within the transfer, from 0,
       big-endian.
     - 512 bytes in memory order, lowest address first

The CRC7 has the polynomial x^7 + x^3 + 1 with initial value 0 and covers the first five payload
bytes, most significant bit first. This is the SD bus command format of "Hardware and Software
Implementation and Performance Evaluation of an SDIO Interface" (chapter 2, figure 2-2).

The packet CRC-16 has the polynomial x^16 + x^12 + x^5 + 1 with initial value 0x0000, covers the
header and the payload most significant bit first, and is sent high byte first. Note that it is not
the USB data CRC-16 (x^16 + x^15 + x^2 + 1) of "Research and Design of a USB Device Interface"
(section 2.1.7).

Windows and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

A window is the next min(16, remaining) blocks of a transfer, one DATA packet per block, and at
most 8 KB. The receiver of the data grants one window at a time with FCRDY. The packets of a
window are sent back to back. The EOP of one packet is followed in the next word clock by the SOP
of the next, and no IDL or other symbol appears between the window's first SOP and its last EOP.
The last packet of a window has LAST_IN_WINDOW set.

- Host write. The host sends CMD with WRITE, DATA_FOLLOWS and the block count, and the card answers
  RES. The card then grants each window with FCRDY. The host stages a window only when the whole
  window's payload is in the slot's data buffer, and sends FCREQ while a staged window holds no
  grant.
- Host read. The host sends CMD with DATA_FOLLOWS and without WRITE, and the card answers RES. The
  host sends FCRDY for the first window once the command packet has been sent, the response has
  arrived (when RESP_EXPECTED is set) and its data buffer is empty, and for each later window when
  the buffer is empty again. The card then sends the window.
- Command without data. The host sends CMD, and the card answers RES when RESP_EXPECTED was set.

At most one command is in flight. A command that expects a response is followed by the next
command only after that response has arrived.

The host holds at most one pending grant. The card may grant the next window once it has seen the
SOP of the window it granted before. An FCRDY that arrives while a grant is pending sets
ERR_STATUS.UNEXPECTED and is dropped. The host drops its pending grant whenever it sends a command
packet, since the card's transfer state ends with every command. The grant is dropped in the word
clock in which the framer reads the command's last entry, and a grant that arrives in that clock is
dropped too.

In full duplex with the window staged and nothing else waiting to be sent, the first SOP of the
window is at ``phyN_tx_sym0`` at most 8 word clocks after the word clock in which FCRDY is at
``phyN_rx_sym1`` (6 by design).

Host sending rule
~~~~~~~~~~~~~~~~~

Outside a packet, and in half duplex only while it owns the lanes, the host sends in this order of
priority:

1. a command packet from the command FIFO,
2. FCRDY, when the core side asks for a read window,
3. a staged window, when it holds a grant,
4. FCREQ, once for each staged window without a grant in full duplex, and once in every turn that
   holds a staged window without a grant in half duplex.

A command is never sent inside a window, and it goes ahead of a window that waits for its grant.
In half duplex, when the host has sent at least one symbol other than IDL since it took the lanes
and has nothing more to send, it sends DIRSW. If it has sent nothing, it keeps the lanes and sends
IDL.

The framer sends IDL in the word clock in which it starts a command packet or a window from idle.
One IDL therefore precedes every command packet and every window, and two windows sent back to
back are separated by exactly one IDL. No IDL is sent inside a packet or a window. FCRDY, FCREQ and
DIRSW are single symbols sent between packets, without that idle clock. In full duplex they go on
lane 0, and lane 1 carries IDL throughout. The grant latency of 6 word clocks includes the idle
clock.

The host expects the card, when it owns the lanes, to send the response it owes, the read window it
has been granted and any grant it is ready to give, and then to hand the lanes back with DIRSW as
soon as it owes no response and no granted read window. A card that keeps the lanes while it owes
nothing can hold the link for good.

Lane FIFO entries
~~~~~~~~~~~~~~~~~

The core and link sides of a slot exchange symbols through the lane FIFOs and the command FIFO.
Their entries are seen only by the link units' testbenches. A lane entry has 11 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - bits
     - TX entry
     - RX entry
     - meaning
   * - [10]
     - window tag
     - 0
     - on an SOP, the first packet of a window, at which the framer waits for a grant. On an EOP,
       the last packet of a window, after which the framer returns to idle.
   * - [9]
     - 1 on SOP
     - 1 on SOP
     - packet start
   * - [8]
     - K flag
     - K flag
     - 1 for SOP and EOP, and for a bad symbol in an RX entry
   * - [7:0]
     - 0xFB, byte or 0xFD
     - 0xFB, byte, 0xFD, or 0x00 for a bad symbol
     - symbol value

In half duplex the SOP and EOP entries are written to both lanes with the same tags, and the link
side reads the tags of lane 0. The core side writes each FIFO at most every other core clock. The
command FIFO entry has 19 bits, {last, K1, D1[7:0], K0, D0[7:0]}, with ``last`` set on the EOP
entry. In full duplex each entry carries one symbol in the lane 0 field, and in half duplex the two
lanes' symbols of one word clock.

Abort on the link
~~~~~~~~~~~~~~~~~

An abort starts with a write of CTRL.ABORT or with an error while the slot is busy. BUSY and
ABORTING are 1 until it has completed.

1. The ADMA stops issuing bursts and descriptor fetches and drops a command that it has not yet
   handed to the link core.
2. A command that the link core has already taken is sent whole, because the host could not
   otherwise tell whether the card will answer it. The core side then asks the link side to abort.
3. The link side discards every entry of the TX lane FIFOs and the command FIFO, ends a packet in
   progress at once with EOP (the card sees it as broken by its CRC), and drops the pending grant
   and any FCRDY or FCREQ not yet sent. An FCRDY that arrives while the request is up is dropped.
   The link side acknowledges once all three FIFOs are empty and the framer is idle.
4. The core side waits for the acknowledge and for the response of a command that expects one. A
   response that arrives during the abort ends the wait but is not reported. It sets no CMD_DONE
   and no error, and RESP_STATUS and RESP_INDEX keep their values. If the card stays silent, the
   response timeout ends the wait instead and sets ERR_STATUS.TIMEOUT and INT_STATUS.ERROR. The
   core side then releases the request, and the link side drops its acknowledge.
5. The ADMA waits for its open AXI bursts and descriptor fetches to complete, and clears its
   descriptor ring and the data buffer.
6. BUSY and ABORTING return to 0, CTRL.ABORT reads 0 and INT_STATUS.ABORTED is set.

A card that never sends an outstanding response therefore delays the abort by the response
timeout at most, and the slot needs no link reset to leave it.

From the abort until the next response packet, received DATA packets are dropped without an error.
The card learns of the abort only from the broken packet or from the next command, and grants
that it sent before then may still be on their way. Before the next START, software must therefore
send a command (normally a stop command) and wait for its CMD_DONE. A stop command sent during the
data phase and answered before the abort meets this rule.

Descriptors
-----------

A descriptor is 16 bytes, little-endian, word 0 in bytes 0 to 7 and word 1 in bytes 8 to 15.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - VALID
     - word 0 [0]
     - must be 1
   * - END
     - word 0 [1]
     - last descriptor of its chain or set
   * - ACT
     - word 0 [5:3]
     - 3'b001 CMD, 3'b010 TRAN, 3'b111 INTEGRATED

.. list-table::
   :header-rows: 1

   * - descriptor
     - word 0
     - word 1
   * - INTEGRATED
     - common fields. END marks the last one of the chain.
     - address of a command descriptor set, 16-byte aligned
   * - CMD
     - [13:8] index, [14] RESP_EXPECTED, [15] WRITE (host to card), [31:16] block count (0 for
       none)
     - [31:0] argument
   * - TRAN
     - [63:32] length in bytes, a non-zero multiple of 16
     - data address, 16-byte aligned

DESC_ADDR points at the first INTEGRATED descriptor. A command descriptor set is one CMD
descriptor followed by its TRAN descriptors, and its last descriptor has END set. The TRAN lengths
of a set add up to 512 times the block count. For each set the ADMA sends the command, waits for
its response when RESP_EXPECTED is set, and then moves the data. A set ends only once the link has
read its command's last symbol from the command FIFO. INT_STATUS.CMD_DONE is set for every response
received, and INT_STATUS.XFER_DONE after the last set of the chain.

These are descriptor errors. Each sets ERR_STATUS.DESC and INT_STATUS.ERROR, and the slot aborts.

- VALID 0, or an ACT other than the three above.
- A set that does not start with CMD, or a TRAN in a set whose block count is 0. A CMD descriptor
  must have END set exactly when its block count is 0.
- A misaligned address or length, or TRAN lengths that do not add up to the block count.

The ADMA fetches INTEGRATED descriptors one per burst and a set's descriptors up to eight per
burst, and holds up to 32 fetched descriptors that it has not yet used. Within a set it may
therefore read past the set's last descriptor, up to the end of the 4 KB page that holds it. It
reads into the next page only once it has used every descriptor fetched and needs another. Memory
must answer OKAY to these reads, because an error response on any descriptor fetch aborts the
chain.

AXI behaviour
-------------

- Every burst is INCR of 16-byte beats, at most 256 beats, and does not cross a 4 KB boundary. A
  data burst also ends at the end of its TRAN and at the end of the set's current window (each
  8 KB of the set's data). A descriptor fetch has 1 to 8 beats, one descriptor per beat.
- The master keeps at most one burst outstanding for each source (a slot's descriptor fetch, data
  read and data write) and direction, and sends W beats in the order of their AW. W beats may be
  sent before the AW handshake of their burst.
- A read burst is issued only when its destination can take every beat, so ``m_axi_rready`` stays
  high out of reset and ``m_axi_bready`` likewise. A data read (toward the card) is issued only
  when the slot's buffer has room for the whole burst, and a data write (toward memory) only when
  the buffer holds the whole burst. A slot's next data burst is requested no sooner than 7 clocks
  after the previous one has completed (its last R beat or its B handshake). This does not hold
  after a burst that was open when the slot's link went into reset. The next burst in its direction
  then waits only until that burst has completed, and a burst in the other direction does not wait
  for it.
- A response of SLVERR or DECERR on any of a slot's bursts sets ERR_STATUS.AXI_RESP and
  INT_STATUS.ERROR, and the slot aborts.
- When a slot's link goes into reset, the master cancels that slot's requests that have not yet
  reached the AR or AW channel. Bursts already issued complete on the bus. Their read data and
  write responses are dropped and raise no error, and each write burst sends its full beat count,
  with ``m_axi_wstrb`` zero on the beats that the reset buffer did not supply.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - condition
     - ERR_STATUS
     - action
   * - CRC-16 error in a received packet
     - CRC16
     - packet dropped, ERROR, abort if busy
   * - CRC7 error in a response
     - CRC7
     - response dropped, ERROR, abort if busy
   * - bad symbol inside a received packet
     - BAD_SYMBOL
     - packet dropped, ERROR, abort if busy
   * - DATA packet when no read window is open, or with a wrong block number, LAST_IN_WINDOW or
       length (518 bytes)
     - UNEXPECTED
     - dropped, ERROR, abort if busy
   * - RES packet with no response outstanding, with header bytes 1 to 3 not zero, or with a
       length other than 12 bytes
     - UNEXPECTED
     - dropped, ERROR, abort if busy
   * - packet of another type, or half-duplex lanes out of step
     - UNEXPECTED
     - dropped, ERROR, abort if busy
   * - FCRDY while a grant is pending
     - UNEXPECTED
     - grant dropped, ERROR, abort if busy
   * - AXI SLVERR or DECERR
     - AXI_RESP
     - ERROR, abort
   * - descriptor error
     - DESC
     - ERROR, abort
   * - RX lane FIFO full on a write
     - RX_OVERFLOW
     - symbol lost, ERROR, abort if busy
   * - no response within the response timeout
     - TIMEOUT
     - wait ended, ERROR, abort for a chain command

A received packet is checked at its EOP. A packet that held a bad symbol raises BAD_SYMBOL only.
Otherwise the checks for UNEXPECTED come first, then the CRC-16, then for a response the CRC7
together with the end bit. A DATA packet with a CRC-16 error is not counted in XFER_BLOCKS.
Received data can be written to memory before its packet's EOP is checked, and data still in the
slot's buffer when the slot aborts is discarded. A read that ends in an error therefore leaves the
whole range of its transfer undefined, the blocks counted in XFER_BLOCKS included. During an abort
a received packet raises no UNEXPECTED, CRC16 or CRC7 error. Any RES packet ends the wait
for an outstanding response, also one that fails its checks, and only a response that passes them
sets CMD_DONE.

The response timer of a command with RESP_EXPECTED, from the chain or from CMD, counts core clocks
while the response is awaited and measures the card's silence. It starts again from 0 in every
clock in which the command waits in the command FIFO while the host owns the lanes, when a read
window is granted, and when a block of a granted read window has passed its checks. A command that
waits behind the host's own window is therefore timed from when it goes out, at most one word clock
before its EOP is at ``phyN_tx_sym0``, and a card that sends its window first is timed from the
window's last block. If no RES packet has ended the wait after 65,536 clocks of count (61.5 us at
1.066 GHz), the wait ends and ERR_STATUS.TIMEOUT and INT_STATUS.ERROR are set. CMD_DONE is not set,
and RESP_STATUS and RESP_INDEX keep their values. A command that timed out while waiting for lanes
that the card keeps in half duplex stays in the command FIFO and goes out when the card hands the
lanes back, so software writes no new command while HOST_OWNS_LANES is 0 after such a timeout.
What follows depends on the command.

- A chain command's timeout is an error like a CRC error. The ADMA stops and aborts the slot, and
  INT_STATUS.ABORTED is set when the abort has completed.
- A direct command written while the slot was idle ends, so BUSY falls and no abort follows.
- A direct command written during a data phase ends, CMD_OPEN returns to 1 and the data phase
  goes on unchanged.
- During an abort, the timeout ends the abort's wait for the response, and the abort then
  completes with ABORTED.

The timer is reset with the slot. A response that arrives after its timeout finds no response
outstanding and is treated as any other such RES packet, so it sets UNEXPECTED unless it arrives
during an abort.

Resets
------

- ``core_rst_n`` must stay low for at least one ``core_clk`` period (0.938 ns), with ``core_clk``
  running. The core is in reset from the assertion until the fourth rising edge of ``core_clk``
  after the edge that takes the release, which is the first or the second edge after the pin rises,
  because the pin reaches the reset synchronizer through the block's reset tree. Both links are in
  reset. ``cfg_req_ready``, ``cfg_rsp_valid``, the AXI valids, ``m_axi_rready`` and
  ``m_axi_bready`` are low from the assertion until one edge after the core has left reset, so the
  first handshake can be taken at the sixth or seventh edge after the pin rises. A request accepted
  before the assertion gets no response, and an AXI burst open at the assertion is not completed, so the NoC router port must be
  reset together with ``core_rst_n``. Every handshake taken outside that time is completed as at
  any other time. After release all registers hold their reset values. ``cfg_req_ready`` rises in
  the clock after the core has left reset, whatever the state of the links. START and CMD are
  answered SLVERR until the slot's LINK_READY is 1.
- While ``phyN_rst_n`` is low, link N and the core side of slot N are in reset, and LINK_READY is 0.
  A slot that was busy ends with INT_STATUS.ABORTED, set when LINK_READY falls, and its AXI traffic
  ends as described above. The slot's registers keep their values, RESP_STATUS and RESP_INDEX
  included, and the configuration port and the other slot keep working. XFER_BLOCKS follows the
  link core and reads 0. When the link is ready again, LINK_READY is 1 and INT_STATUS.LINK_RESET
  is set. After a link reset the host owns the lanes in half duplex, TX_WINDOWS is 0 and each
  running disparity is RD-. The PHY ports during and after the reset are given with the PHY ports.
- LINK_RESET is set only when a link returns after it has been ready once since the core reset.
  The first link-up after a core reset does not set it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests on one resource
     - outcome
   * - W1C write and a hardware set of the same INT_STATUS or ERR_STATUS bit in one clock
     - the set wins and the bit stays 1
   * - fill path and both ADMA engines on the descriptor SRAM
     - the fill path first, then the two engines in turn
   * - descriptor fill beats and data beats on the R channel
     - both are taken as they arrive, and ``m_axi_rready`` does not drop for either
   * - AXI side and link side on one data buffer bank
     - the AXI side first, and the link side waits at most one clock
   * - both slots and all sources on the AXI master
     - order free, one burst per source and direction outstanding
   * - a card grant around a direction switch
     - a grant that the card sends before its DIRSW is pending when the host takes the lanes, and
       the host may start the window in that turn
   * - a command while a window waits for its grant
     - the command goes first, and the window keeps waiting. The command is either the next
       one of the chain or a CMD write accepted during the data phase (CMD_OPEN 1).
   * - a new grant in the clock in which the framer takes the pending one
     - the new grant becomes the pending grant
   * - a second grant while one is pending
     - UNEXPECTED, the second grant dropped
   * - a grant and the last entry of a command packet in one clock
     - the grant is dropped, as is a grant pending before
   * - a grant that arrives after an abort
     - dropped during the handshake. One that arrives later is dropped when the next command is
       sent.
   * - FCRDY requested by the core side and an abort
     - the FCRDY is not sent
   * - an abort and a command that the link core has taken
     - the command is sent whole before the link side is asked to abort
   * - an abort and a chain command not yet taken by the link core
     - the command is dropped and never sent
   * - an abort and an outstanding response
     - the abort waits for the response, which is not reported, or for the response timeout,
       which sets TIMEOUT and ERROR
   * - a RES packet and the expiry of the response timeout in the same clock
     - the packet ends the wait and is judged as usual, and TIMEOUT is not set
   * - DATA packets received after an abort, before the next response
     - dropped without an error
   * - a received symbol and a full RX lane FIFO
     - the symbol is lost, RX_OVERFLOW
   * - CTRL write while BUSY
     - SLVERR and no change if it changes RATE_FULL or FULL_DUPLEX or clears ENABLE, otherwise
       accepted. A write that sets ABORT with such a change starts no abort.
   * - CTRL write clearing ENABLE while ABORTING
     - SLVERR, no change
   * - CTRL write changing RATE_FULL while RATE_SWITCHING is 1
     - SLVERR, no change (see Rate switch)
   * - START or CMD while LINK_READY is 0
     - SLVERR, no effect
   * - START while BUSY or ABORTING, or CMD while CMD_OPEN is 0
     - SLVERR, no effect
   * - START or CMD right after an accepted START or CMD
     - treated as if BUSY were already 1
   * - CMD during a data phase with CMD_OPEN 1
     - accepted, and the command is sent while the data phase continues
   * - configuration request while the core is in reset
     - not accepted
   * - access in the first clock after a reset
     - a configuration request is accepted once ``cfg_req_ready`` is 1. START and CMD wait for
       LINK_READY.
