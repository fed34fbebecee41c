=============
wcb Interface
=============

The ``wcb`` block takes posted memory writes and memory reads from the
transaction layer of a PCIe endpoint, combines the writes into 256-byte lines
and writes each line to memory as one AXI4 burst, and issues each read on AXI
once no earlier write to its bytes is still in the block. Its registers are on
an AHB-Lite slave in a second clock domain. This document specifies what is
seen at the ports and registers, and it is the reference from which the
testbench is written. How the block is built is described in the wcb
Specification.

Every port except the clocks and resets is synchronous to the clock named in
its table and is sampled at the rising edge. On each valid and ready channel a
transfer takes place at a rising edge at which both are high. The block holds
an output valid high, with its data unchanged, until the transfer, and expects
the same of the channels that it receives. A request is accepted at the rising
``clk_core`` edge at which ``tlp_hdr_valid`` and ``tlp_hdr_ready`` are both
high. Edges are counted from the event that the text names, the first edge
after it being edge 1.


Ports
=====

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 7.5 ns
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously, released in
       ``clk_core``
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 20 ns, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - in
     - 1
     -
     - fabric reset, active low, asserted asynchronously, released in
       ``clk_fabric``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and test enable of every clock gate, 0 in
       operation
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 in ``clk_core`` and chain 7 in
       ``clk_fabric``, unconnected in RTL
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 in RTL

.. list-table:: Transaction layer
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``tlp_hdr_valid``
     - in
     - 1
     - core
     - a header is presented
   * - ``tlp_hdr_ready``
     - out
     - 1
     - core
     - the block takes a header, from a flop
   * - ``tlp_hdr_data``
     - in
     - 128
     - core
     - the TLP header, DW k in bits ``[32k+31:32k]`` with PCIe byte 0 of each
       DW in bits ``[31:24]`` of that DW
   * - ``tlp_pld_valid``
     - in
     - 1
     - core
     - a payload beat is presented
   * - ``tlp_pld_ready``
     - out
     - 1
     - core
     - the block takes a payload beat, from a flop
   * - ``tlp_pld_data``
     - in
     - 64
     - core
     - payload beat, byte i in bits ``[8i+7:8i]``, aligned to 8 bytes
   * - ``tlp_pld_be``
     - in
     - 8
     - core
     - byte enables of the beat, bit i for byte i
   * - ``tlp_pld_last``
     - in
     - 1
     - core
     - last beat of a payload segment
   * - ``tlp_cpl_valid``
     - out
     - 1
     - core
     - a completion beat is presented, from a two-entry output register
   * - ``tlp_cpl_ready``
     - in
     - 1
     - core
     - the transaction layer takes the completion beat
   * - ``tlp_cpl_data``
     - out
     - 64
     - core
     - completion data, aligned beat in the payload's byte layout
   * - ``tlp_cpl_tag``
     - out
     - 8
     - core
     - the read's tag
   * - ``tlp_cpl_req_id``
     - out
     - 16
     - core
     - the read's requester ID
   * - ``tlp_cpl_status``
     - out
     - 3
     - core
     - 3'b000 successful (SC), 3'b001 unsupported request (UR), 3'b100
       completer abort (CA)
   * - ``tlp_cpl_last``
     - out
     - 1
     - core
     - last beat of the read's completion
   * - ``tlp_np_ok``
     - out
     - 1
     - core
     - a read header may be started, from a flop

.. list-table:: AXI4 master
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - core
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - core
     - line address, 256-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - core
     - always 31
   * - ``axi_awsize``
     - out
     - 3
     - core
     - always 3 (8 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - core
     - always INCR (2'b01)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - core
     - write data handshake
   * - ``axi_wdata``
     - out
     - 64
     - core
     - write data
   * - ``axi_wstrb``
     - out
     - 8
     - core
     - write strobes from the byte-valid map
   * - ``axi_wlast``
     - out
     - 1
     - core
     - beat 31 of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - core
     - write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - core
     - write response
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - core
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - core
     - read address, 8-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - core
     - beats less one, at most 64
   * - ``axi_arsize``
     - out
     - 3
     - core
     - always 3 (8 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - core
     - always INCR (2'b01)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - core
     - read data handshake
   * - ``axi_rdata``
     - in
     - 64
     - core
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - core
     - read response of the beat
   * - ``axi_rlast``
     - in
     - 1
     - core
     - last beat of the read burst

.. list-table:: AHB-Lite slave
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - fabric
     - byte address in the 256-byte register window
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - 0 byte, 1 halfword, 2 word, larger sizes give ERROR
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - HREADY of the bus, which may differ from the block's HREADYOUT
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - the block's HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data

The block has no AXI ID ports. Its single AWID and ARID are 0 and are tied at
integration, so B responses return in AW order and R bursts in AR order.

The top parameter ``SB_DEPTH`` (default 48, legal 16 to 48) is the number of
bursts that may be outstanding on AXI, counted from the AW transfer to the B
transfer. It changes nothing else that is seen at the ports.


Header decode
=============

.. list-table:: Header fields in ``tlp_hdr_data``
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Bits
     - Note
   * - Fmt
     - ``[31:29]``
     - bit 0 set for a 4-DW header, bit 1 set when the TLP has a payload
   * - Type
     - ``[28:24]``
     -
   * - Length in DW
     - ``[9:0]``
     - 0 means 1024
   * - Requester ID
     - ``[63:48]``
     -
   * - Tag
     - ``[47:40]``
     -
   * - Last DW BE
     - ``[39:36]``
     - ignored
   * - First DW BE
     - ``[35:32]``
     - ignored
   * - Other DW0 fields: TC, Attr, TH, LN, TD, EP, AT and the reserved bits
     - ``[23:10]``
     - ignored
   * - address[63:32], 4-DW header
     - ``[95:64]``
     -
   * - address[31:2], 4-DW header
     - ``[127:98]``
     - bits ``[97:96]`` are ignored
   * - address[31:2], 3-DW header
     - ``[95:66]``
     - address[63:32] is 0, and bits ``[65:64]`` and ``[127:96]`` are ignored

A header is a memory write (MWr) when Fmt is 3'b010 or 3'b011 and Type is
5'b00000, and a memory read (MRd) when Fmt is 3'b000 or 3'b001 and Type is
5'b00000. Every other header is unsupported. Address bits 1 and 0 are 0. A
request crosses a 4-KB boundary when ``address[11:2] + Length > 1024``.
Because TD and EP are ignored, the transaction layer must drop a poisoned
request and strip any digest before the block.

A write is checked in the order below (rows 1 to 4) and is dropped by the
first check that it fails, so a write that is both malformed and unsupported
is counted as malformed. A read is checked by row 1 and then by row R. A
dropped request is counted exactly once, its payload segment is skipped, and it
has no other effect.

.. list-table:: Request classes
   :header-rows: 1
   :widths: 8 42 20 30

   * - Order
     - Condition
     - Class
     - Outcome
   * - 1
     - neither MWr nor MRd
     - unsupported
     - ``CNT_UNSUPPORTED`` + 1, payload skipped when Fmt bit 1 is set, no
       completion
   * - 2
     - MWr with Length above 64 DW (Length 0 included)
     - malformed
     - ``CNT_MALFORMED`` + 1, payload skipped
   * - 3
     - MWr whose segment has a middle beat with any enable low, or whose
       ``tlp_pld_last`` is not on the beat that the header's count gives
     - malformed
     - ``CNT_MALFORMED`` + 1, the beats up to ``tlp_pld_last`` skipped
   * - 4
     - MWr with an address bit above 39 set, or crossing a 4-KB boundary
     - unsupported
     - ``CNT_UNSUPPORTED`` + 1, payload skipped
   * - R
     - MRd with an address bit above 39 set, Length above 128 DW (Length 0
       included), or crossing a 4-KB boundary
     - unsupported
     - ``CNT_UNSUPPORTED`` + 1, one completion beat with status UR
   * -
     - any other MWr or MRd
     - supported
     - merged or read as below

A malformed write is discarded as a whole, even where some of its beats were
good. A read may wait for an earlier write that is later found malformed, which
changes its latency and nothing else.


Writes
======

A write's payload is a segment of beats that ends with ``tlp_pld_last``.
Segments are matched to the headers that have Fmt bit 1 set, in order, and a
segment may arrive before or after its header. The write covers the bytes
``[address, address + Length*4)``. Beat k carries the eight bytes at
``(address & ~7) + 8k``, and the header's count of beats is
``ceil((address[2]*4 + Length*4) / 8)``. The bytes written are those enabled by
``tlp_pld_be`` on the first and last beat, including enabled bytes outside
``[address, address + Length*4)``, and all eight bytes of every middle beat.
The header's First and Last DW BE fields are not compared with
``tlp_pld_be``. A write whose enables select no byte is merged like any other
and opens its line, so a line that no other write fills leaves as a burst with
every strobe 0.

``tlp_pld_ready`` is high whenever the core is out of reset and initialised,
unless staging or its segment queue is full and the two-entry input buffer in
front of them holds two more beats. Staging holds 256 beats and the segment
queue eight segments, so while no header arrives ten one-beat segments or 258
beats are taken before ``tlp_pld_ready`` falls. A segment keeps at most 34
beats in staging, and the further beats of a longer segment are taken and
dropped. ``tlp_pld_ready`` does not depend on ``CTRL.ENABLE``.
``tlp_hdr_ready`` is high when the core is out of reset and initialised,
``CTRL.ENABLE`` is 1 and the header path has room. It falls when the write
header queue, which holds eight writes that have not yet been merged or
dropped, is full.

Each write is merged into the line buffer after its last beat has arrived. A
line is a 256-byte aligned block of memory. Its data leaves the block as one
AXI burst at the line address with ``axi_awlen`` 31, ``axi_awsize`` 3 and
``axi_awburst`` INCR. Beat k of the burst carries the bytes at line address +
8k. A strobe is 1 exactly for the bytes that some merged write enabled, and
each such byte carries the value of the last merged write to it. Data under a
0 strobe has no meaning, and a beat with no enabled byte is sent with
``axi_wstrb`` 0. ``axi_wlast`` is 1 on beat 31 only.

A line drains for one of these reasons, highest priority first: a queued read
overlaps it, ``CTRL.ENABLE`` is 0 (every open line), the free lines number
``CTRL.LOW_WATER`` or fewer (the oldest open line first), or the line has been
open for ``TIMEOUT.CYCLES`` ``clk_core`` cycles. The block holds 32 open lines.
It never holds more than ``SB_DEPTH`` bursts outstanding, and never waits for
``axi_awready`` before raising ``axi_wvalid``, nor for ``axi_wready`` before
raising ``axi_awvalid``. The W beats of the bursts follow the AW order. AW
runs at most three bursts ahead of W, so the AW of a burst is not presented
before the last W beat of the fourth burst before it has been transferred, and
the AW of a burst never waits for its own W beats.

A B response completes the oldest outstanding burst. ``axi_bready`` is high
whenever the core is out of reset.

The block counts a burst as owed a B response from the edge after which its AW
is presented, and a read as owed its beats from the edge after its AR transfer
until they have arrived. A B response that arrives while no burst is owed one
is taken and dropped. It retires nothing and changes neither ``CNT_BERR`` nor
``STATUS.BERR``, whatever ``axi_bresp`` holds. An R beat that arrives while no
read is owed beats is taken in the same way, with ``axi_rready`` as usual, and
dropped. It gives no completion beat and changes neither ``CNT_RERR`` nor
``STATUS.RERR``, whatever ``axi_rresp`` holds. The interface uses a single AXI
ID, so a B or R response that arrives while a burst or read of its channel is
owed one cannot be told from the expected response and is taken as that
response. Such a response is an AXI protocol violation by the slave and lies
outside this interface.

The metal revision (``ID`` 0x57CB0101) also records such responses. The fix
revisions, made from the base's RTL, do not. A B
response taken while no burst is owed one, or an R beat taken while no read is
owed beats, sets ``STATUS.STRAY``, whatever its ``axi_bresp`` or
``axi_rresp``. It still retires nothing, gives no completion beat and changes
no counter. The flag is set no later than the first ``clk_core`` edge after
the transfer, and is seen in ``STATUS`` after the copy to the fabric side, like
the other flags.


Reads
=====

A supported read covers the bytes ``[address, address + Length*4)``. Its AR has
``axi_araddr`` = ``address & ~7``, ``axi_arlen`` =
``ceil((address[2]*4 + Length*4) / 8) - 1`` (at most 64), ``axi_arsize`` 3 and
``axi_arburst`` INCR. The First and Last DW BE fields are ignored, and whole
DWs are read. Reads are issued on AR in acceptance order.

A read overlaps a line, a burst or a write when both touch a common 256-byte
line. A read that overlaps no open line, no outstanding burst and no earlier
write still in the block, and that has no earlier read waiting ahead of it, has
``axi_arvalid`` high at edge 4 after its acceptance at the latest, when
``axi_arready`` is high at the acceptance edge and at every edge after it. An
overlapping read waits as described in section Requests that meet.

Each R beat becomes one completion beat, with ``tlp_cpl_data`` equal to
``axi_rdata``, the read's tag and requester ID, and ``tlp_cpl_last`` on the
beat with ``axi_rlast``. The status is CA for a beat whose ``axi_rresp`` is
SLVERR or DECERR and SC otherwise, and the data of a CA beat has no meaning.
Completion beats are aligned 8-byte beats, so the first and last beat can hold
bytes outside the requested range, and the transaction layer selects the
requested DWs from the address and Length that it sent. An unsupported read
gets one completion beat with status UR, ``tlp_cpl_last`` 1, data 0 and its
tag and requester ID. Completions are returned in acceptance order, an
unsupported read's included, and the beats of one read are never interleaved
with those of another. ``axi_rready`` falls while the completion path is full
because ``tlp_cpl_ready`` is low. A four-entry R buffer absorbs the beats held
back while up to two unsupported reads take the completion output, so in an
unbroken R stream each further unsupported read costs one cycle of
``axi_rready``.

The read queue holds eight reads. An unsupported read takes a read queue entry
like any other. A read keeps its entry until its last completion beat has left
the R buffer for the completion registers, which hold up to four beats.
``tlp_np_ok`` is low while the queue has four or fewer free entries, and low
during reset and initialisation. The transaction layer presents a read header
only in a cycle in which ``tlp_np_ok`` is high, or goes on presenting one that
it started to present in such a cycle. Under that rule a read never lowers
``tlp_hdr_ready``. A read presented against the rule is still taken without
loss, but the header channel may then stall until the queue has room.


Registers
=========

The registers are 32 bits wide at byte offsets in a 256-byte window. Bits not
listed read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 17 13 8 10 43

   * - Offset
     - Register
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - [0] ENABLE
     - RW
     - 0
     - 1 accepts TLP requests. 0 accepts no header after the current one and
       drains every open line regardless of its age, which serves as a flush.
   * - 0x00
     - ``CTRL``
     - [13:8] LOW_WATER
     - RW
     - 4
     - the oldest open line drains while the free lines number LOW_WATER or
       fewer, so 32 or more keeps the drain busy with the oldest open line
   * - 0x04
     - ``TIMEOUT``
     - [15:0] CYCLES
     - RW
     - 256
     - a line drains once it has been open this many ``clk_core`` cycles, 0
       drains it at once
   * - 0x08
     - ``STATUS``
     - [0] IDLE
     - RO
     -
     - no open line, no burst outstanding, no queued read and the header
       queue empty
   * - 0x08
     - ``STATUS``
     - [1] READY
     - RO
     -
     - the core is out of reset, the map is cleared and the control values
       have been received
   * - 0x08
     - ``STATUS``
     - [2] BERR
     - RO
     - 0
     - a B response was SLVERR or DECERR since the core reset (sticky)
   * - 0x08
     - ``STATUS``
     - [3] RERR
     - RO
     - 0
     - an R beat was SLVERR or DECERR since the core reset (sticky)
   * - 0x08
     - ``STATUS``
     - [4] STRAY
     - RO
     - 0
     - a B response or R beat arrived that no burst or read was owed, since
       the core reset (sticky). Metal revision only; reads 0 in the base,
       ECO and fix revisions
   * - 0x0C
     - ``CNT_UNSUPPORTED``
     - [15:0]
     - RO
     - 0
     - unsupported requests, saturating at 0xFFFF
   * - 0x10
     - ``CNT_MALFORMED``
     - [15:0]
     - RO
     - 0
     - malformed writes, saturating
   * - 0x14
     - ``CNT_BERR``
     - [15:0]
     - RO
     - 0
     - error B responses, saturating
   * - 0x18
     - ``CNT_RERR``
     - [15:0]
     - RO
     - 0
     - reads with at least one error R beat, each counted once, saturating
   * - 0x1C
     - ``ID``
     - [31:0]
     - RO
     - per revision
     - block identifier and revision: 0x57CB0100 in the base and ECO
       revisions, 0x57CB0101 in the metal revision, 0x57CB0102 in the
       two fix revisions, ``wcb_150`` and ``wcb_m512``

``CTRL`` reads 0x00000400 and ``TIMEOUT`` 0x00000100 after a fabric reset.
Until the first status copy after a fabric reset, ``STATUS`` and the counters
read 0. The counters and the flags of ``STATUS`` clear only on a core reset.
``STATUS.RERR`` and ``CNT_RERR`` change when the last completion beat of the
read that had the error beat leaves the R buffer, not when that beat arrives. A
new value of ``TIMEOUT`` applies to lines that are already open, so lowering it
drains the older lines at once.

``CTRL`` and ``TIMEOUT`` are held in ``clk_fabric`` and copied into the core
without pause. A value takes effect in ``clk_core`` no later than 16
``clk_fabric`` cycles after the edge that ends the data phase of its write.
``STATUS`` and the counters are kept in ``clk_core`` and copied to the fabric
side the same way, so a read returns the core's state of at most 16
``clk_fabric`` cycles earlier. Software that flushes by writing ENABLE = 0
must therefore read ``STATUS.IDLE`` no earlier than 32 ``clk_fabric`` cycles
after the write, or it may see an IDLE from before the flush. The core sees
only the value that the holding register has when a transfer starts, so a
value held for less than 16 ``clk_fabric`` cycles can be missed. Software holds
ENABLE at 0 until it sees the flush complete, and then writes it back to 1.

AHB-Lite transfers
------------------

An address phase is taken at a rising ``clk_fabric`` edge at which
``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are all
high. Its data phase lasts from that edge to the next edge at which
``ahb_hready`` is high. While the block is in a data phase, the bus must drive
``ahb_hready`` equal to ``ahb_hreadyout``, as the bus multiplexer does. A low
``ahb_hready`` in other cycles means that another slave is extending its data
phase, and the block then takes no address phase.

The block decodes its response in the data phase from flops that hold the
address phase, so ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` change
combinationally after the edge that starts the data phase.

.. list-table:: AHB responses
   :header-rows: 1
   :widths: 34 30 36

   * - Transfer
     - Response
     - Effect
   * - IDLE, BUSY, or ``ahb_hsel`` low
     - zero-wait OKAY
     - none
   * - read of a mapped offset, ``ahb_hsize`` 0 to 2
     - zero-wait OKAY
     - ``ahb_hrdata`` holds the whole register in the data phase
   * - write of a mapped offset, ``ahb_hsize`` 0 to 2
     - zero-wait OKAY
     - the enabled byte lanes of the register are written at the edge that
       ends the data phase, read-only registers are unchanged
   * - an offset of 0x20 or above, or ``ahb_hsize`` above 2
     - two-cycle ERROR
     - none

Outside an ERROR response ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, so
every other transfer gets a zero-wait OKAY. The two-cycle ERROR has
``ahb_hreadyout`` 0 with ``ahb_hresp`` 1 in its first cycle and
``ahb_hreadyout`` 1 with ``ahb_hresp`` 1 in its second. ``ahb_haddr[7:2]``
selects the register, and ``ahb_hrdata`` is 0 outside the data phase of a read
of a mapped offset with ``ahb_hsize`` 0 to 2, so it is 0 in an ERROR response,
a read of a mapped offset with ``ahb_hsize`` above 2 included. A write uses the
lanes that ``ahb_hsize`` and the low address bits select, which are lane
``haddr[1:0]`` for a byte, lanes ``haddr[1]*2`` and ``haddr[1]*2 + 1`` for a
halfword and every lane for a word, each lane taking its own byte of
``ahb_hwdata``. A read that follows a write to the same register returns the
written value. While ``rst_fabric_n`` is low, ``ahb_hreadyout`` is 1,
``ahb_hresp`` is 0 and ``ahb_hrdata`` is 0. A slave in reset must keep
HREADYOUT high under AHB-Lite, so the block cannot refuse a transfer then, and
the master keeps it unselected as section Resets states.


Ordering
========

These rules are normative, and the outcomes in the next section follow from
them.

1. Writes to one byte take effect in acceptance order, so a later write's byte
   overwrites an earlier one.
2. Each byte that a read returns holds the value of the last write accepted
   before the read, or of any write accepted after it. A later write may be
   seen, and may be seen in part, some of its bytes and not others.
3. Writes to different lines may reach memory in any order.

For rule 2 a write counts when it is accepted and is neither unsupported nor
malformed. The value of a byte that no accepted write has covered is the
memory's own.


Requests that meet
==================

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Writes to one line back to back
     - The later write merges into the line that the earlier one opened when
       the line is still open. The burst then carries, for each byte, the
       value of the later write. If the line was chosen for drain in between,
       the later write opens a new line with the same address and its burst
       follows the first on AW. How many bursts a line address takes is free.
   * - A write to a line that is draining
     - The write opens a new line with the same address, and that burst
       follows the draining one on AW, so memory ends with the later bytes. A
       write whose beats are merged while the drain chooses the line can be
       split, some beats in each burst.
   * - Writes to different lines
     - Their bursts may be issued in any order, and a write that spans two
       lines may reach memory in two bursts in either order.
   * - A read against an open line
     - The line drains at once, ahead of every other drain reason. The AR is
       issued after the B of that burst, and the read returns the written
       bytes. When the line is open at the read's acceptance, no AW is
       presented, no W beat is left to send, fewer than ``SB_DEPTH`` bursts
       are outstanding, ``axi_awready`` stays high and no other line drains
       first, the line's ``axi_awvalid`` is high at edge 14 after the read's
       acceptance at the latest. This holds as well for a read that waits
       behind earlier reads.
   * - A read against an outstanding burst
     - The AR is issued after the B of that burst.
   * - A read against a line allocated in the cycle of its check
     - The allocating write is an earlier write. The read treats the line as
       open, drains it and waits for its B.
   * - A read against an earlier write still in the block
     - The read waits until the write has been merged, its lines drained and
       their B responses received, and returns the written bytes. A read does
       not wait for an earlier write to other lines.
   * - A read and a later write to the same bytes
     - Each byte holds the earlier value or the later write's, in any mix. A
       later write to the lines of the oldest read not yet issued is held
       inside the block while that read waits, and may overtake it in memory
       once the AR has been issued. A later write to the lines of a read
       queued behind it can leave on AW first, and that read then also waits
       for the write's B.
   * - Reads to the same or different addresses
     - ARs and completions follow acceptance order. A read that waits holds
       back every later read, and reads never wait for each other otherwise.
   * - An AXI error response on B
     - ``CNT_BERR`` + 1 and ``STATUS.BERR`` set. The burst is retired as
       normal and its data is not sent again. A later read of those bytes
       returns whatever memory holds.
   * - An AXI error response on R
     - That completion beat has status CA, ``STATUS.RERR`` is set and
       ``CNT_RERR`` + 1 once for the read. The other beats complete as usual.

.. list-table:: Resources that fill
   :header-rows: 1
   :widths: 26 74

   * - Resource
     - Outcome when full
   * - Staging, 256 beats, or its segment queue, 8 segments
     - The two-entry input buffer takes two more beats, so 258 beats or ten
       one-beat segments are taken. ``tlp_pld_ready`` is then low until a
       write has been merged or skipped. Nothing is lost.
   * - Write header queue, 8 writes
     - ``tlp_hdr_ready`` is low until a write has been merged or dropped.
   * - Line buffer, 32 lines
     - A write that needs a new line waits inside the block until a line is
       freed, and staging then fills. Lines drain while the free lines number
       ``LOW_WATER`` or fewer, so with ``LOW_WATER`` 0 the buffer fills before
       any line drains for space.
   * - Scoreboard, ``SB_DEPTH`` bursts
     - No AW is issued until a B arrives. Open lines stay open, the buffer
       fills, and staging and the header queue fill after it.
   * - Read queue, 8 reads
     - ``tlp_np_ok`` is low while 4 or fewer entries are free.
       ``tlp_hdr_ready`` is unaffected.
   * - Completion path
     - ``axi_rready`` is low while ``tlp_cpl_ready`` holds the completion
       registers full.


Timeout and enable
==================

In an otherwise idle block, with ``CTRL.ENABLE`` 1, more free lines than
``LOW_WATER``, no read and AXI not back-pressured, a write's line issues its
AW after the later of the write's acceptance and the transfer of its last
payload beat, by at least ``TIMEOUT.CYCLES`` and at most ``TIMEOUT.CYCLES`` +
24 ``clk_core`` cycles. With ``TIMEOUT`` 0 a line is chosen a few cycles after
it opens, so a write of several beats can leave as more than one burst of the
same line address. With ``TIMEOUT`` 65535 a line waits 65535 cycles (about
491 us) unless another reason drains it first.

A line is due once its age, counted in ``clk_core`` cycles from its
allocation, has reached ``TIMEOUT.CYCLES``, and lines drain for their timeout
oldest first. At the ports the age is counted from the later of the write's
acceptance and the transfer of its last payload beat, as above. A line that
waits behind others, because AW is held or lines ahead of it drain, stays due
however long it waits, and a line stays due once it is 65,536 cycles old, even
after ``TIMEOUT`` is raised. Take as the start the later of the cycle in which
a line became due and the last cycle in which AW was held (``axi_awvalid`` high
and ``axi_awready`` low). With AW not held after the start, W not
back-pressured and fewer than ``SB_DEPTH`` bursts outstanding, the line issues
its AW at most 24 + 32n ``clk_core`` cycles after the start. Here n counts the
bursts of other lines whose AW is transferred after the start, and those whose
AW came earlier but whose W beats are still being transferred at the start.

When ``TIMEOUT`` is raised while lines are open, the lines that the block has
already chosen before the new value reaches the core keep the old value. These
are the lines whose AW is presented or waits behind the presented one, at most
two and only while AW is held, and the oldest open line behind them once its
age has reached the old value, so at most three lines. Where lines drain for
their timeout alone, these are the oldest due lines, and they leave oldest
first. Every other open line is judged by the new value. An AW that has been
presented cannot be withdrawn before ``axi_awready`` under the AXI protocol,
and a line that leaves before its timeout changes neither data nor order, as
when it leaves for a full buffer, a read or a falling ``ENABLE``.

When ``CTRL.ENABLE`` falls with lines open, the block accepts no header later
than 2 ``clk_core`` cycles after the value reaches the core. It goes on taking
the payload of accepted writes, merges them, and drains every open line,
including those that the accepted writes open, one after another without
waiting for their timeout. Queued reads complete. Once all has left and every B
has arrived, ``STATUS.IDLE`` is 1. Headers are accepted again once ENABLE = 1
has reached the core.


Resets
======

Each reset must be held low for at least 100 ns. Both may be asserted at any
time, alone or together, and in any cycle of a transfer between the clocks.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_core_n`` low
     - ``rst_fabric_n`` low
   * - TLP ports
     - ``tlp_hdr_ready``, ``tlp_pld_ready``, ``tlp_cpl_valid`` and
       ``tlp_np_ok`` fall at once and stay low in reset
     - unaffected
   * - AXI ports
     - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready`` and
       ``axi_rready`` fall at once, which can cut a burst, and stay low in
       reset
     - unaffected
   * - AHB port
     - unaffected, zero-wait OKAY as usual, ``CTRL`` and ``TIMEOUT`` kept
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0 at once
   * - Lost
     - every buffered write (in staging, the header queue and open lines),
       every queued read and its completion, the record of outstanding
       bursts, the counters and the ``STATUS`` flags
     - a transfer in its data phase, ``CTRL`` and ``TIMEOUT`` (back to their
       reset values) and the status mirror
   * - The other side
     - ``STATUS`` and the counters read their last values until the first
       status copy after release, at most 16 ``clk_fabric`` cycles after it,
       and then show counters 0 and READY 0 until READY rises
     - the core goes on with its last control values and loses nothing, then
       receives the reset values (ENABLE = 0) within 16 ``clk_fabric`` cycles
       of the release, stops taking headers and drains every open line
   * - Ports accept again
     - ``tlp_pld_ready`` and ``tlp_np_ok`` at ``STATUS.READY``, no later than
       clk_core edge 160 after ``rst_core_n`` rises while the fabric is out of
       reset, and ``tlp_hdr_ready`` then too if ENABLE is 1. With
       ``clk_fabric`` stopped, READY can still rise once a control transfer
       that the fabric had started completes.
     - an address phase at ``clk_fabric`` edge 4 after ``rst_fabric_n``
       rises, and headers once software has written ENABLE = 1 again

A core reset also resets the transaction layer's interface to the block and the
AXI interconnect's port. After ``rst_core_n`` rises no B or R response to a
request from before the reset arrives, and no rest of an earlier payload
arrives. Such a response is dropped while nothing of its channel is owed (see
section Writes), but once an AW or AR has been issued after the release the
block cannot tell it from the new request's own.

While both resets are low, everything listed for each is lost. After both have
risen, the AHB port takes an address phase at ``clk_fabric`` edge 4.
``STATUS.READY`` rises once the map is cleared and the first control values
have arrived, which carry ENABLE = 0, so ``tlp_pld_ready`` and ``tlp_np_ok``
rise then and ``tlp_hdr_ready`` waits for a write of ENABLE = 1.

While ``rst_fabric_n`` is low, and at edges 1, 2 and 3 of ``clk_fabric``
after it rises, the AHB master keeps the block unselected (``ahb_htrans`` IDLE
or ``ahb_hsel`` low). A transfer whose address phase is taken at edge 4 is the
first permitted access and is served as usual. It reads the reset values, and
a write takes effect.

After ``rst_core_n`` rises, the first permitted access is a header or payload
beat presented at the first edge at which the matching ready is high, and it is
accepted at that edge. A write accepted then drains with strobes on its own
bytes only, whatever the line buffer held before the reset. The first AR and AW
after the release are the first of their kind, and the first B and R to arrive
once they have been issued answer them.


Throughput
==========

With 256-byte aligned writes streamed back to back, each header ahead of or
with its payload, AXI never back-pressured and every B returned within a few
cycles, the block accepts one payload beat in every ``clk_core`` cycle without
end. That is at least 1,060 MB/s at 7.5 ns, where the ideal is 1,066.7 MB/s.
