=================
wcb Specification
=================

The wcb block sits between the transaction layer of a PCIe Gen1 x4 endpoint
and the AXI interconnect that leads to the DRAM controller. It accepts posted
memory writes and memory reads, merges the writes into 256-byte lines held in
SRAM, and drains each line to memory as one aligned AXI4 INCR burst of 32
eight-byte beats. A read is issued on AR once no buffered or outstanding write
overlaps it, and its data returns to the transaction layer as completion beats.
A 32-bit AHB-Lite slave on the fabric clock holds the enable, the timeout and
the status.

The block is placed and routed flat, as one level, in IHP SG13G2 at 133 MHz
with about 32,000 standard cells and eleven ``RM_IHPSG13_2P_256x32_c2_bm_bist``
two-port macros of 256 words by 32 bits. A second revision moves the AXI pins
to the east edge by an ECO on the routed base database (section ECO revision).
A third revision adds a status flag in metal only, by rewiring spare cells of
the routed base (sections Spare cells and Metal revision).
Everything that is seen at the ports and registers, with the outcome wherever
requests meet, is specified in the wcb Interface document, which is the
reference for verification.

No figure in this document has been measured yet. Sizes, delays and margins
are derived here from the kit's Liberty and LEF data and are estimates until a
run replaces them, and the run that does so is then named beside the figure.


Function and units
==================

Posted writes enter on the TLP header and payload channels. Their data is
first staged in a FIFO of two macros, and a write is merged into the line
buffer only once its last beat has arrived. A line tracker holds 32 open
256-byte lines as address tags in flops, and each beat of a write either merges
into the open line of its address or allocates a free slot. The line buffer
holds the data of the 32 slots in eight macros and a byte-valid map in one more.
The drain turns a line into one AXI burst whose strobes come from the map, and
the scoreboard keeps each burst until its B response. Reads are queued, checked
in one cycle against everything that could still hold an earlier write to their
bytes, and issued on AR when nothing overlaps.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 22 62

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``wcb_ingress``
     - input skid buffers, header decode, write header queue of 8 entries,
       payload staging FIFO in two macros, completion output register
   * - Line tracker
     - ``wcb_tracker``
     - 32 line tags (address bits 39 to 8) and states in flops, per-line
       allocation stamps with an epoch bit, lookup, allocation, drain
       selection
   * - Line buffer
     - ``wcb_linebuf``
     - eight data macros in four 64-bit banks, the byte-valid map macro, write
       masks, read capture registers
   * - Drain
     - ``wcb_drain``
     - AW and W generation, strobes from the map, map clearing
   * - Scoreboard
     - ``wcb_scoreboard``
     - ``SB_DEPTH`` outstanding bursts in issue order, retired by B
   * - Read unit
     - ``wcb_read``
     - read queue of 8 entries, one-cycle overlap check, flush requests, AR,
       R beats to completions
   * - Registers
     - ``wcb_regs``
     - AHB-Lite slave, control and status registers, both clock crossings
   * - Wrappers
     - ``wcb_sram_2p``, ``wcb_clock_gate``, ``wcb_sync``, ``wcb_reset_sync``
     - the kit macro, ``sg13g2_slgcp_1``, two-flop synchronizer, reset
       synchronizer

The top module ``wcb`` instantiates one reset synchronizer for each clock
domain and passes the synchronized resets to every unit.


Pipeline
========

The three paths in ``clk_core`` are pipelined as shown below. A row is one
clock cycle, and stage 0 of the write and read paths is the cycle after the
rising edge that accepts the header or the payload beat.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 38 24 30

   * - Stage
     - Write path (one beat)
     - Read path
     - Drain
   * - 0
     - input registers
     - input register (acceptance)
     - line chosen, AW registered, scoreboard entry written
   * - 1
     - decode, staging write on port A
     - decode, read queue
     - wait for merges in flight
   * - 2
     - staging read on port B
     - overlap check
     - bank and map read on port B
   * - 3
     - staging data captured beside the macro
     - AR registered
     - bank data captured beside its macro
   * - 4
     - line address and byte enables formed
     -
     - bank select, strobes aligned
   * - 5
     - compare with the 32 tags, with the slot allocated in stage 6 and with
       the line chosen for drain
     -
     - repeater register
   * - 6
     - merge or allocate, tracker updated, drain requests
     -
     - W registered at the boundary
   * - 7
     - bank and map write on port A
     -
     -

Every macro output is captured in a flop beside the macro's pins with no logic
in between, for the reason given in section Macro timing. Every macro read
lands in a skid register, so a stall never repeats a read. A staging entry is
never read in the cycle that writes it. The macro wrapper asserts in simulation
that no word is written on one port in a cycle in which the other port reads or
writes the same word.

The TLP and AXI outputs come from flops. The ready outputs are driven by
two-entry skid buffers, apart from ``axi_rready``, which comes from a
four-entry R buffer, and ``axi_bready``, a flop that is high out of reset. The
valid and data outputs come from two-entry output registers. An input reaches its first flop through buffers and at most one
level of load-enable logic, since a ready input only decides whether its
channel's output register advances.


Buffer mapping
==============

Slot s (0 to 31) of the tracker owns line s of the buffer. Address bits 4 and 3
of a beat select one of four banks, and the bank word is ``{s, address[7:5]}``,
so each bank holds eight words of every line and 256 words in all. The low
macro of a bank holds data bits 31 to 0 and the high macro bits 63 to 32, and
both are written under their bit masks, which are expanded from the beat's byte
enables. The four banks hold 32 lines of 256 bytes, 8 KB in eight macros.

Map word ``{s, address[7:5]}`` holds one valid bit for each byte of the four
beats that share that bank word, 32 bits in all. A merge sets the bits of its
enabled bytes by a masked write of ones. The 32 lines need 8,192 valid bits,
exactly one macro. Port A of the banks and the map is written by merges, and
port B serves the drain, which reads each map word and then clears it before
the slot is freed.


Staging
=======

The staging FIFO holds 256 beats of 64 bits (2 KB, eight writes of the maximum
256-byte payload) in two macros, the low one holding bits 31 to 0. It holds
data only. Only the first and last beat of a PCIe write can have disabled
bytes, so their enables are kept with the write's segment in a segment queue of
eight entries. A segment is delimited by ``tlp_pld_last``, and segments are
matched to headers in order. A beat that is neither the first nor the last of
its segment and has any enable low marks the segment as malformed.

A write is merged only once its last beat is in staging. The decode then knows
the header, the segment's length and its flags, and a malformed or unsupported
write is skipped in the FIFO as a whole, so a dropped beat can never shift the
beats of later writes to other addresses. Payload may arrive before or after
its header. The payload enters through a two-entry input buffer, which takes
two more beats once staging or the segment queue is full, so ten one-beat
segments or 258 beats are taken while no header arrives. ``tlp_pld_ready``
then falls, and it is also low during reset and initialisation. A segment keeps
at most 34 beats in staging, and the further beats of a longer segment are
taken and dropped.


Merging
=======

A line is open from its allocation until the drain chooses it, and closed from
then until its slot is freed. A beat whose line is open merges into it.
Otherwise the beat allocates a free slot, and a beat to a closed line allocates
a new slot with the same line address. The single AWID keeps the two bursts of
one line address in order on the AXI side.

Stage 5 merges a beat into slot s only when s is open in the registered state,
its tag equals the beat's line and the drain is not choosing s in the same
cycle. Otherwise the beat joins the slot that stage 6 allocates in that cycle
for the same line, so that two beats of one new line take one slot, or it goes
on to stage 6 to allocate. A stalled beat is compared again in every cycle.
Stage 6 allocates a slot that is free in the registered state, and a beat that
finds none waits there while the stages behind it stall. A merging beat never
stalls in stage 6 or 7.

A line is closed at the edge that ends the cycle in which the drain chooses it,
and its AW register and scoreboard entry are written at that same edge. The
only merge that can still reach it is the beat in stage 6 in the choice cycle,
which writes in stage 7 while the drain is in its one-cycle stage 1, so the
first bank and map read comes at least two cycles after the choice. Each map
word is read with the first bank read of its four beats and cleared with a
later bank read of the same line, and the clears stall with the bank reads
while W is back-pressured. The slot returns to the free pool at the edge that
captures the bank data of beat 31, when its last map word has been cleared,
and stage 6 can allocate it from the next cycle. A slot is therefore never
reused while its old data still waits to leave.

A write of up to 256 bytes that is not aligned to a line touches two lines, and
each beat merges into the line of its own address. A write can also be split
between two bursts of one line address when the drain chooses the line while
the write's beats pass stage 5. Every byte still reaches memory with the value
of the last accepted write to it.


Draining
========

One line is chosen in each cycle, for one of four reasons, highest priority
first:

1. a read not yet issued overlaps the line (the oldest such line first),
2. ``CTRL.ENABLE`` is 0, which drains every open line,
3. the number of free slots is at most ``CTRL.LOW_WATER``, which drains the
   oldest open line first,
4. the line's age, counted in ``clk_core`` cycles from its allocation, has
   reached ``TIMEOUT.CYCLES`` (the oldest such line first).

Each drained line becomes one INCR burst of 32 beats of 8 bytes at its
256-byte aligned address. Beat k takes bank ``k[1:0]``, word ``{s, k[4:2]}``,
and its strobes from the map. A beat with no valid byte is sent with all
strobes 0. The drain chooses the next line while W still streams the current
burst, so W can carry one beat in every cycle across back-to-back bursts. A
burst enters the scoreboard when its AW is registered and leaves it on its B
response. A drain waits while the scoreboard holds ``SB_DEPTH`` bursts. An
error B response is counted and flagged in ``STATUS.BERR``, and the burst is
retired as normal, without a retry.


Line age
========

The tracker keeps each line's allocation time as a 16-bit stamp of ``now``, a
counter of ``clk_core`` cycles, and judges only the oldest open line, whose age
is ``now - stamp`` modulo 65,536. A line that is still waiting when the line
ahead of it drains can be 65,536 cycles old or more, and its age would then
read small (wcb Design Review, finding V1). Each slot therefore also keeps the
epoch of its stamp.

``now`` wraps once every 65,536 cycles, in the cycle in which it is all ones
(``now_wraps``), and the register ``epoch`` flips at each wrap. Each slot
stores ``epoch`` beside its stamp when it is allocated (``stored_epoch``, under
the slot's own clock gate). The oldest line's age is then told apart in two
ways:

* A line stamped in the epoch before the present one is at least 65,536 cycles
  old once ``now`` has come back to its stamp (``now`` >= stamp), and so due
  for every ``TIMEOUT`` from 0 to 65535. The age pipeline carries this as
  ``age_wrapped_q``, beside ``age_q``.
* At each wrap, every allocated line stamped before the epoch that is ending
  (its ``stored_epoch`` differs from ``epoch``) is marked ``timed_out``. From
  the next cycle its age is between 65,537 and 131,072 cycles. A line stamped
  in the ending epoch is marked at the following wrap if it is still
  allocated, so no age is read modulo 65,536 once it can matter.

A line stamped with 0xFFFF is 65,536 cycles old at the next wrap, where the
first term holds for that one cycle and the mark makes it due. Up to then
``age_q`` is exact. No line is due early, because both terms hold only for
lines that are at least 65,536 cycles old.

.. list-table:: Registers of the line age
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Flops
     - Next state
   * - ``u_tracker.now``
     - 16
     - ``now`` + 1 in every cycle, cleared by the core reset
   * - ``u_tracker.epoch``
     - 1
     - flips when ``now_wraps``, cleared by the core reset
   * - ``u_tracker.g_entry[s].stored_stamp``, ``stored_epoch``
     - 16 + 1 per slot
     - ``now`` and ``epoch``, loaded when slot s is allocated (no reset)
   * - ``u_tracker.age_q``
     - 16
     - ``now`` - ``oldest_stamp_q``
   * - ``u_tracker.age_wrapped_q``
     - 1
     - the line of ``oldest_open_q`` has a ``stored_epoch`` other than
       ``epoch`` and ``now`` >= ``oldest_stamp_q``, aligned with ``age_q``
   * - ``u_tracker.expired_q``
     - 1
     - an oldest line exists and ``age_wrapped_q`` or ``age_q`` >= ``TIMEOUT``
   * - ``u_tracker.timed_out[s]``
     - 1 per slot
     - set when the oldest line s expires, or when ``now_wraps`` finds slot s
       allocated with ``stored_epoch`` other than ``epoch``, and cleared when
       slot s is allocated

The gate of ``timed_out`` also opens when ``now_wraps`` is 1, one cycle in
65,536. The stamp bits load only at an allocation, under the gates of their
slots, and only ``epoch`` and ``age_wrapped_q`` of the epoch logic take the
clock in every cycle. A bit per slot that every wrap sets and an allocation
clears would serve as well, but its 32 flops would take the clock in every
cycle, because no gate with room on its leaves opens both at allocations and
at wraps. The mark at the wrap is masked by ``slot_is_free``, so the unreset
stamp bit of a slot that has never been allocated cannot reach ``timed_out``.
A due line keeps its drain order and pipeline delay however long AW was held,
which gives the bound of the wcb Interface, section Timeout and enable.

Reads and the overlap check
===========================

A read covers the bytes ``[address[39:2]*4, address[39:2]*4 + Length*4)``.
Overlap is decided per 256-byte line, so a read overlaps a line, a burst or a
write when both touch a common line. In every cycle the oldest read that has
not been issued is compared, within that cycle, with the tag of every slot
that is not free (open or closed), every scoreboard entry, the line of the
beat in stage 6, and the whole ranges of the writes in the write header queue
that were accepted before the read. A write keeps its header queue entry until
its last beat has left stage 6, at the edge that writes the tag of a line that
it allocates. Every write takes a sequence number at its acceptance, and a
read records the current number at its own, so later writes are not compared
and a read waits only for earlier writes that overlap it. Because a read never
crosses a 4-KB boundary, each comparison is an equality on address bits 39 to 12 and a range
test on bits 11 to 8. The read address fans out to every comparator, and the
tracker and read unit are therefore placed together (section Floorplan).

Every open line that overlaps a read not yet issued, queued or waiting, is
flushed with the highest drain priority. The waiting read is checked again in
every cycle until nothing overlaps, which is after the B responses of every
overlapping burst and after every overlapping earlier write has been merged and
drained. While the oldest read not yet issued waits, a beat in stage 5 of a
write accepted after it is held when the read touches the beat's line, so the
read cannot be starved by a stream of later writes. A later write to the line
of a read queued behind it is not held. It can leave on AW before that read's
AR, and the read then also waits for its B, which ordering rule 2 allows.
Earlier writes are never held, since the read waits for them, and holding them
would deadlock.

Reads leave the queue in acceptance order. With no overlap, no earlier read
waiting and AR not back-pressured, the read registers AR in stage 3 and
``axi_arvalid`` is high at the fourth rising edge after its acceptance. Each R
beat becomes one completion beat. The R data travels back to the west edge
through registered stages with back-pressure from ``tlp_cpl_ready``.

The read queue holds eight reads. ``tlp_np_ok`` is low while the queue has four
or fewer free entries, because four reads can already be between the pins and
the queue (two in the skid buffer, one in the input register and one in
decode). A read therefore never stalls the header channel, and posted writes
always pass waiting reads.


Ordering
========

The block keeps the ordering rules of the wcb Interface document, section
Ordering, whose wording is normative. Writes to one byte take effect in
acceptance order. Each byte that a read returns holds the value of the last
write accepted before the read, or of a write accepted after it, and a later
write may be seen in part. Writes to different lines may reach memory in any
order, as write combining implies.

The design provides these rules as follows. Merges within a line are applied in
beat order, and a later beat overwrites the bytes of an earlier one. Bursts of
one line address leave in allocation order under the single AWID. A read
waits for every earlier overlapping write, flushed and acknowledged by B,
before its AR is issued. A later write to the lines of the oldest read not
yet issued is held inside the block while that read waits, and a later write
to the lines of a read queued behind it can leave first, which that read then
also waits for. Once the AR has been issued a later burst may reach memory
before the interconnect serves the read. The read can then return some of that
write's bytes and not others, which is why the rule allows a later write to be
seen in part.


Control and status crossings
============================

``CTRL`` and ``TIMEOUT`` are written on the fabric side and copied into
``clk_core`` by a four-phase request and acknowledge handshake that repeats
without pause. The fabric side loads a send register from the holding registers
when it raises its request, and the core captures that register in the cycle in
which its synchronized request is first seen high. The status (``STATUS`` and
the four counters) travels the other way by the same kind of handshake, from a
core-side snapshot register to a fabric-side mirror. A value written to a
control register therefore reaches the core without any further access, and
after a reset of either side the core receives the current values without a new
register write.

The send register and the snapshot register have no reset and are loaded only
when their request rises. A reset of the sending side then cannot change the
data while the other side captures it. A four-phase handshake recovers by itself
when either side is reset in mid-transfer, because the request or the
acknowledge returns to 0 and the other side completes or restarts its phase.

The core treats its control values as valid only after the first complete
transfer since core reset (``core_ctrl_valid``). Each of the four phases of a
round is seen by the other side within three edges of its clock, so one round
takes at most 2 x (3 x 7.5 + 3 x 20) = 165 ns, about eight ``clk_fabric``
cycles. A written value waits at most one round for the next load of the send
register and is captured within about ten ``clk_fabric`` cycles, and a status
copy is at most about twelve ``clk_fabric`` cycles old when it is read. The
wcb Interface document, section Registers, bounds both at 16 ``clk_fabric``
cycles.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 30 52

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 7.5 ns (133.3 MHz)
     - the PHY, entering at the southwest corner
   * - ``clk_fabric``
     - 20 ns (50 MHz)
     - the SoC fabric, asynchronous to ``clk_core``

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - ``clk_core``
     - ``clk_fabric``
     - Case analysis
   * - func
     - 7.5 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Setup uncertainty is 0.25 ns and hold uncertainty 50 ps on every clock in both
modes, and on-chip variation is 5% early and late. Setup is closed at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners. The two clocks are
asynchronous, and every path between them passes through ``wcb_sync`` in the
two handshakes or through the reset synchronizers.

Clock gates (``wcb_clock_gate``, with ``scan_en`` as test enable) gate each
tracker entry, scoreboard entry and read queue entry and each register group, so
that an idle entry draws no clock power. In shift mode every gate is open.

A register that holds its value in most cycles is gated too, and its gate opens
only in the cycles that can change it. In the workload, which writes full lines
and completes no read, these registers change in at most 6% of the cycles (run
016). Their flop cells, clock and data pins together, drew about 4.8 mW in
release 1.0. The enables come from registered events or, for a register whose
next state is a register or a multiplexer of registers, from a compare of that
next state with the register, since the tracker's next-state paths are the
block's critical setup paths. The enable of ``beats_owed`` also takes the
``axi_arready`` and ``axi_rvalid`` inputs, so the gate's enable pin is an
endpoint of those ports' budgets.

.. list-table:: Gated registers that hold in most cycles
   :header-rows: 1
   :widths: 34 12 54

   * - Registers
     - Flops
     - The gate opens when
   * - tracker ``allocated_before``
     - 496
     - a line is allocated
   * - tracker ``slot_is_free``
     - 32
     - a line is allocated or a drained line is freed
   * - tracker ``slot_is_open``, ``unopened_count``
     - 38
     - a line is allocated or committed to the drain
   * - tracker ``flush_request``
     - 32
     - a read is checked or scanned, or a line is committed
   * - tracker ``timed_out``
     - 32
     - a line is allocated, a line times out that was not yet marked, or
       ``now`` wraps
   * - tracker ``age_onehot_q``, ``expired_onehot_q``
     - 64
     - the register ahead of it differs from it
   * - read unit ``entry_earlier``
     - 64
     - a read is queued or a write retires
   * - read unit ``scan_page``, ``scan_first``, ``scan_last``
     - 36
     - the scanned queue entry's range differs from the one held
   * - read unit ``beats_owed``
     - 10
     - a read is accepted on AR or a read beat is taken
   * - scoreboard ``entry_valid``
     - ``SB_DEPTH`` (48)
     - a burst is pushed or retired

Each of these enables is high in every cycle in which the register's next state
differs from its present one, so the gated register equals the register of
release 1.0, which was clocked in every cycle, cycle for cycle. The scan range
steps through every queue entry while reads are queued and then loads in most
cycles, so its gate saves power only while the read queue is empty.

These registers have an asynchronous reset, and their gates are also open while
the core reset is asserted. The reset pins alone clear the flops in silicon, but
a two-state simulation that starts with the reset already low sees no falling
edge and loads the reset value only at a clock edge, so the open gate keeps the
simulation equal to the hardware.

The tracker's ``oldest_open_q``, ``oldest_flush_q``, ``oldest_stamp_q`` and the
drain choice ``pick_valid``, ``pick_onehot``, ``pick_slot`` and ``pick_line``
(150 flops) stay clocked in every cycle, because they are the endpoints of the
critical setup paths and a gate enable from their next state would lengthen
those paths. ``now``, ``age_q`` and ``expired_q`` change in most cycles, and
``epoch`` and ``age_wrapped_q`` are clocked in every cycle too.


Resets
======

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_fabric_n``.
It is asserted asynchronously and released through a ``wcb_reset_sync`` of two
flops in its own domain. In ``test_mode`` the synchronizer is bypassed, and the
reset pins drive the flops directly. Every flop has an asynchronous active-low
reset or none.

Minimum length
--------------

Each reset must be held for at least 100 ns. A reset of one domain abandons a
handshake in progress, and the other side learns of it only through its
synchronized handshake flags. That side's flag is certain only after two
synchronizer stages, and its request or acknowledge flop clears one edge later,
so up to four edges of the other domain's clock pass after the assertion before
the crossing is idle. One more period covers the release synchronizer of the
reset domain, which gives five periods of the other clock. For ``rst_core_n``
that is five ``clk_fabric`` periods, 100 ns. A shorter core reset can release
the core while the fabric still presents a request that it has abandoned, and
the core then completes a transfer that the fabric no longer makes. For
``rst_fabric_n`` five ``clk_core`` periods would be 37.5 ns, and the same 100 ns
is taken so that one figure serves both resets. It also covers five periods of
the resetting domain's own clock and is far longer than any flop's reset pulse
width.

Reset of one domain alone
-------------------------

A core reset clears every ``clk_core`` flop. Buffered write data in staging,
in the header queue and in open lines is lost, as are queued reads, scoreboard
entries, the counters and the sticky status flags. The ready and valid outputs
of the TLP and AXI channels fall at once, and the ready outputs stay low until
the map clear and the first control transfer have finished. The map macro has
no reset, so after every core reset the line buffer clears all 256 map words,
one on each port in every cycle, which takes 128 cycles. Stale valid bits would
otherwise raise strobes on a new line and write old bank data to memory. The
fabric side keeps its registers and keeps answering AHB transfers throughout.

A fabric reset clears the AHB slave, the holding registers ``CTRL`` and
``TIMEOUT`` and the status mirror. ``HREADYOUT`` is 1 and ``HRESP`` OKAY while
it is asserted, so the bus never hangs. The core goes on with its last control
values and loses nothing. After the release the handshake resumes and delivers
the reset values, so ``CTRL.ENABLE`` becomes 0 in the core and every open line
drains. Software re-enables the block after a fabric reset by writing
``CTRL``.

The AHB idle rule
-----------------

After ``rst_fabric_n`` rises, the AHB master must keep the slave unselected
(``HTRANS`` IDLE or ``HSEL`` low) for the first three rising edges of
``clk_fabric``. The reset synchronizer releases the slave's flops after its
second stage, which is the second edge when the release meets the setup time of
the first stage and the third edge when it does not, so an address phase
sampled at the fourth edge is always taken.

Integration rule for the core reset
-----------------------------------

``rst_core_n`` also resets the transaction layer's interface to the block and
the AXI interconnect's port. A core reset can cut a burst in mid-W or a
completion in mid-payload, and after the release no earlier B or R response,
and no rest of an earlier TLP payload, may arrive. The block cannot tell such a
late response from a new one once a new request of that channel is owed, so this
rule is part of its specification and is stated again in the wcb Integration
Notes, section Resets. A B response that arrives while no burst is outstanding,
and an R beat that arrives while no beat is owed to a read accepted on AR, is
taken and dropped (wcb Interface, section Writes).


Size
====

.. list-table:: Planned cells
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - Ingress
     - 4,500
   * - Line tracker
     - 7,000
   * - Line buffer datapath
     - 3,500
   * - Drain
     - 2,500
   * - Scoreboard (32 entries)
     - 4,000
   * - Read unit
     - 5,500
   * - Registers and crossings
     - 1,500
   * - Clock gates, resets, buffers
     - 3,500
   * - Total
     - 32,000

The count is that of synthesis and excludes the cells that the layout adds
(see Cells added by the layout below). The plan expected about 6,500 flops,
about 160 of them in ``clk_fabric``, and synthesis of the frozen RTL gives
9,442, of which 137 are in ``clk_fabric`` (run 008). The specification's
ceiling for sign-off is 64,000 cells, twice the plan, because synthesis settings
alone move the count by about half.

The parameter ``SB_DEPTH`` (default 48, legal 16 to 48) sets the scoreboard
depth and nothing else. A scoreboard entry holds the 32-bit line address and a
valid bit in flops, a 28-bit equality and a 4-bit range comparator against the
read address, and its share of a clock gate, about 125 cells, so the legal range
moves the total by about 2,000 cells either way. ``SB_DEPTH`` is set after the
first synthesis to the legal value that brings the count nearest 32,000. The
first synthesis of the complete RTL gave 28,547 cells at 16 entries, 30,263 at
32 and 31,873 at 48, counting every standard cell of the netlist with its 54
buffers and 2 tie cells and without the macros, so the default is 48. It
limits only the bursts in flight. At one beat per cycle a burst leaves every 32
cycles, so W streams without a pause as long as B responses return within
``SB_DEPTH`` x 32 cycles, 3.84 us at 16 entries and 11.5 us at 48.

The throughput follows from the payload width. One 8-byte beat per 7.5 ns cycle
is 1,066.7 MB/s, above the 1.0 GB/s that a Gen1 x4 link carries after 8b/10b
coding. The testbench's workload run measures it as the figure
``bench_ingress_mbps``, and the specification's goal is at least 1,060 MB/s.

Cells added by the layout
-------------------------

The plan expected the layout flow to add about 2,000 cells, about 1,000 for the
clock tree and repair and about 1,000 for hold (section Floorplan, table Area
estimate). The signed-off database of runs 005 and 006 holds 45,898 standard
cells without fill, against 31,339 standard cells and 11 macros in its
synthesized netlist. The flow added 17,495 cells and took out 2,936, most of
them buffers and inverters of the fan-out trees that synthesis built. Run 008
counts the cells by class with ``make cell-classes``, which tells the classes
apart by instance name and master and fails on any cell that no class takes.

.. list-table:: Cells of the signed-off database by origin (run 008)
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - Cells
     - Area (um2)
   * - kept from synthesis, same cell
     - 18,514
     - 194,183
   * - kept from synthesis, resized
     - 447
     - 4,910
   * - flops swapped to scan flops (131 of them then resized)
     - 9,442
     - 599,842
   * - buffers of rebuffering, placement and setup repair
     - 8,587
     - 61,993
   * - tie cells
     - 2,507
     - 18,195
   * - clock tree (trunk, H-tree, 1,870 leaf and 136 balance buffers)
     - 2,044
     - 45,418
   * - design-rule repair buffers (fanout, slew, capacitance)
     - 1,603
     - 13,107
   * - hold delay cells and buffers
     - 1,276
     - 11,828
   * - logic rebuilt by setup repair
     - 900
     - 9,549
   * - port buffers
     - 570
     - 4,146
   * - scan chain output buffers
     - 8
     - 67
   * - antenna diodes, tap and end cells
     - 0
     - 0
   * - standard cells without fill
     - 45,898
     - 963,238
   * - of which added by the layout flow
     - 17,495
     - 164,303

The added cells are small, 9.4 um2 on average, and take 17% of the
standard-cell area. The floorplan's allowance of 18% over the scan-swapped area
for the tree and repair therefore holds (963,975 um2 allowed, 963,238 um2
placed), and only the count was wrong.

The buffers of rebuffering are the largest class. Nearly all of them come from
the repair that global placement runs in its timing-driven mode, whose buffers
stay in the design (9,118 of them right after global placement in run 008). It
buffers every net to the kit's limits of slew, capacitance and fanout, mostly
with the smallest buffers and inverters, and the fanout limit of 8 is also
checked by sign-off. Three nets that reach many registers take 3,316 of the
8,587 buffers, and at a fanout of 8 they need at least about 2,700:

* scan enable, which drives 9,604 pins once every flop is a scan flop (1,633
  buffers),
* the constant one on the reset pin of the 7,388 registers that have no reset,
  because every register of the kit has a reset pin and synthesis ties all of
  them to one tie cell (1,412 buffers),
* the core reset, on 1,943 pins (271 buffers).

The other 5,271 lie on 2,236 functional nets. There the repair replaced the
fan-out trees of synthesis with its own, built on the placed wires, and 750 of
them sit on nets that span 600 um or more, such as those across and between the
macro rows. The tie cells come from splitting the tie nets after global
placement, which gives each tied pin its own tie cell. All but three hold macro
inputs at a constant (the self-test ports, the write data and masks of the read
ports and a few control pins), about 222 for each of the eleven macros. The
1,870 leaf buffers of the clock tree follow from at most eight loads per driver
over 9,604 clock pins.

The estimate of added cells is therefore about 17,500 for this design, 0.56 for
each synthesized cell, in the classes of the table, and not about 2,000. The
size of about 32,000 cells in this specification remains the count of
synthesis. The outline is frozen, so no area is recovered.

Release 1.1 takes out the cells that serve no function. The constant nets get
one tie cell for at most eight nearby loads and carry no buffer, scan enable
gets a planned tree (section Scan, run 017), and the layout repairs the rest as
before. The rebuffering on functional nets that remains serves timing: with the
placer's own rebuffering turned off, the later repair added about as many
buffers and missed the clock by 3.2 ns (run 017).

.. list-table:: Cells added by the layout, release 1.0 (run 013) and 1.1 (run 019)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - 1.0
     - 1.1
     - 1.1 area (um2)
   * - rebuffering, placement and setup repair
     - 8,532
     - 5,207
     - 41,151
   * - tie cells
     - 2,507
     - 1,275
     - 9,253
   * - scan enable tree
     - (in rebuffering)
     - 1,378
     - 12,915
   * - clock tree leaf buffers
     - 2,277
     - 2,143
     - 47,434
   * - clock trunk, H-tree and balance buffers
     - 204
     - 167
     - 3,103
   * - hold delay cells and buffers
     - 2,131
     - 640
     - 7,561
   * - design-rule repair, port and other buffers
     - 1,533
     - 1,209
     - 9,642
   * - logic rebuilt by repair, scan chain output buffers, antenna diodes
     - 1,135
     - 833
     - 9,019
   * - added by the layout flow, all
     - 18,319
     - 12,852
     - 140,077
   * - standard cells without fill
     - 46,521
     - 41,808
     - 945,235

The hold cells fell from 2,131 to 640, for a reason that was not traced. The
outline stays as the top
has planned it, so the utilization falls from 52.3% to 51.5% of the core.

Spare cells
-----------

Release 1.2 places spare cells in the base layout, so that a late functional
change can be made in metal only. The spares stand in clusters spread over the
standard-cell area, and every cluster holds the same cells.

.. list-table:: Cells of one spare cluster
   :header-rows: 1
   :widths: 28 10 62

   * - Master
     - Count
     - Use
   * - ``sg13g2_dfrbp_1``
     - 2
     - state bits with reset, such as a new flag or a two-bit field, with Q and Q_N
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - counter and flag logic, set and clear terms
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_2``
     - 1 each
     - decodes of three terms, such as an address and a strobe
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms, such as a flag that is set, cleared or held
   * - ``sg13g2_xor2_1``
     - 1
     - counter bits and comparisons
   * - ``sg13g2_mux2_2``
     - 1
     - read-data multiplexing, a new field onto ``ahb_hrdata``
   * - ``sg13g2_inv_4``
     - 2
     - polarity of a rewired signal
   * - ``sg13g2_buf_8``
     - 1
     - buffering of a rewired net over the cluster distance
   * - ``sg13g2_tielo``
     - 5
     - ties the cluster's 34 inputs, at most eight on each
   * - all
     - 20
     - 313.9 um2

The mix follows the changes that this block is most likely to need late: a new
state bit or flag in a unit or in the register unit, its set, clear and hold
logic, a counter or comparison, and the path that reads it back over AHB.

Instances are named ``spare_c<NN>_<master>_<k>``, where ``NN`` numbers the
cluster from 00 and the master is named without ``sg13g2_`` (for example
``spare_c07_nand2_2_1``, ``spare_c07_dfrbp_1_0`` and ``spare_c07_tielo_2``). The
tie cells drive the nets ``spare_c<NN>_tie<k>``. Every input of a spare is on
one of these tie-low nets, D, CLK and RESET_B of the flops included, and no
output is connected. A spare flop is therefore held in reset with a static
clock, its Q is 0 and its Q_N is 1. No spare toggles or loads the clock tree,
so the spares draw leakage only. The tie cells keep to the library's fanout
limit of eight.

Distance
~~~~~~~~

A spare takes part in a change through the net from its cluster to the new
load, so the distance from any standard cell to the nearest cluster centre
bounds the wire that a rewired net adds. At the slow corner a signal wire has
2.07 ohm/um and 0.194 fF/um (the platform's 0.173 fF/um scaled by 1.12, as
sign-off does). An x2 gate of the mix (``sg13g2_nand2_2``, 3.5 ns/pF on its
slower edge) driving L um of such wire adds about
3.5 x 0.194e-3 x L + 0.5 x 2.07e-3 x 0.194e-3 x L^2 ns, which is 0.22 ns at
300 um. A gate inserted into a path then adds about 0.45 ns of wire on its two
legs when the old driver is as strong, 6% of the 7.5 ns period. An x1 gate
(``sg13g2_o21ai_1``, 10.6 ns/pF) would take 0.63 ns on the same leg, and the
``sg13g2_buf_8`` (0.55 ns/pF) takes 0.05 ns, so a long rewired net is driven
through the cluster's buffer. Every standard cell must lie within 300 um of a
cluster centre, counted in Manhattan distance.

The placed standard cells of this release fill 4,306 bins of 20 um (1.72 mm2)
after detailed placement. A centre covers at most 2 x 300^2 um2 = 0.18 mm2, so ten
clusters would do for one compact area. The strips, the north band, the 80 um
channels and the 40 um south gap are far from compact, and the number is set by
the placement itself. The spares stage places the centres from the placed
cells, each at the cell farthest from the centres so far, and then moves each
centre to the middle of its cells, in Manhattan distance, for as long as the
largest distance falls. Two centres are fixed first, at the middles of the two
halves of the ``clk_fabric`` registers of ``u_regs`` in the southwest, so that
both clock domains have spares. No centre is taken in a macro halo or in a
channel within 150 um of the column gap, where release 1.1 left its global
route overflow (run 019). On the detailed placement of this release 44 clusters
leave at most 296.2 um, while 40 and 42 left 309.9 um, so 44 clusters are placed
(spares stage, run 021). The spares add 0.35 points of utilization.

.. list-table:: Spare cells in the base layout
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - clusters
     - 44, two among the ``clk_fabric`` registers
   * - cells
     - 880, of them 88 flops and 220 tie cells
   * - area
     - 13,811 um2
   * - largest distance from a standard cell to a centre
     - 296.2 um, limit 300 um
   * - share of the placed standard cells
     - 2.1% of 42,723 (run 021)
   * - utilization with the spares
     - 51.8%, band 50% to 54% (run 021)

Placement and checks
~~~~~~~~~~~~~~~~~~~~

The spares are placed after detailed placement and its repair, and before the
clock tree. The scan chains are stitched by then, so no spare flop joins one.
Each cluster takes the free legal sites nearest its centre, within 40 um, and
a cluster whose centre falls in the AXI register fence stays inside it. No
placed cell moves for them, so placement and its repair are those of a base
without spares. The spares are then fixed, so that no later legalization moves
them. The gates, buffers and tie cells, and the tie nets,
are kept from every repair, so that none is removed, resized or used. The spare
flops are not, because the tree builder stops at a flop that is kept from
change. Instead, every later check finds them where they were placed.

The spares stage prints the cluster count, the cells by master and the largest
distance. It fails when that distance is over 300 um, when fewer than two
clusters lie among the ``clk_fabric`` registers, when a spare input is not on a
spare tie net or when a spare output has a load. It writes the places of all
spares, and the stages after it (repair after the
clock tree, global routing, the last repair on sign-off's extraction, and both
stages of the ECO revision) fail when a spare is missing, has another master,
place or orientation, has an input off its tie net, or drives a load.

Sign-off and the spares
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's equivalence check proves the outputs, the next state, clock and
reset of every register and the macro inputs of the final netlist equal to the
synthesized netlist. The spare flops have no counterpart there and lie in no
cone of those points, so the check compares 9,452 registers, as in release
1.1, and the spares make no finding. The structure check reports nothing on
them either, and its listed constant outputs (37) and unread inputs (44) are
those of release 1.1. Both rest on the same fact: no spare output has a load
and every spare input is on a spare tie net, so the spares cannot change what
the block does. The flow's spare check holds that fact at every stage from
the spares stage to the end of the ECO revision, and it fails on a spare
input that is taken off its tie net (run 020). A metal change that brings a
spare into use puts it into the cones of the equivalence check, where it is
compared as any other cell.


Floorplan
=========

The RTL is frozen at commit 899ea1c, and the outline is fixed from the routed
area of that RTL (runs 004 and 005). The routed standard cells without fill
take 963,238 um2 and the macros 1,058,933 um2, so 52% utilization asks for a
core of 2,022,171 / 0.52 = 3,888,790 um2. At 3:2 with whole sites (0.48 um) and
rows (3.78 um) the core is 2,429.76 x 1,602.72 um, which is 3,894,225 um2 and
51.9%. The power ring needs 16.5 um, so the core is inset by 20.16 um (42 sites)
east and west and 22.68 um (6 rows) north and south, and the die is
2,470.08 x 1,648.08 um, a ratio of 1.499. Later RTL changes need a reason from
a report, a review or a failing test.
Release 1.1 changes the tracker, the read unit and the scoreboard for power
(run 016, section Clocks and modes), with the function and the outline
unchanged.

The planned area below was the basis of the floorplan before the freeze. It
underestimated the standard cells by about 37%, because the scan flops, the
wider tracker and the 48-entry scoreboard took more than planned.

.. list-table:: Area estimate
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (mm2)
   * - Macros, 702.83 x 136.97 um each
     - 11
     - 1.059
   * - Scan flops, ``sg13g2_sdfrbpq_1`` at 63.5 um2
     - 6,500
     - 0.413
   * - Other logic, about 9.5 um2 each on average
     - 25,500
     - 0.242
   * - Clock tree and repair buffers
     - about 1,000
     - 0.015
   * - Hold delay cells, ``sg13g2_dlygate4sd3_1`` at 16.3 um2
     - about 1,000
     - 0.016
   * - Standard cells in all
     -
     - about 0.70

Utilization counts standard cells without fill, plus macros, over the core
area. At 52% the core is (1.059 + 0.70) / 0.52 = 3.38 mm2. A 3:2 rectangle of
that area is 2,252 um east to west and 1,501 um north to south, and with a
margin of about 8 um on each side for the pins and the core boundary the die is
about 2,270 x 1,515 um.

The macros stay in R0 or MX, so that their Metal4 supply pins run north to south
and cross the Metal5 straps. All signal pins of the macro lie along one long
edge, so R0 puts them on the south side and MX on the north side. The eleven
macros form one stack of six rows in two columns, 2 x 702.83 + 80 = 1,486 um
wide, centred between a west strip and an east strip of logic about 380 um wide
each, which together take 380 + 1,486 + 380 = 2,246 um of the core's 2,252 um,
with a logic band about 300 um tall across the north. The gap between the
columns was planned at 40 um. The wires from the capture registers of the low
macros to the drain cross it vertically, because Metal4 over the macros is
nearly closed, and at 40 um global routing overflowed by 6,431 tracks. At 80 um
it carries them. Facing rows share a
channel of at least 80 um that holds the capture and write registers and the
hold cells. Back-to-back rows are 30 um apart. The stack is 6 x 136.97 + 3 x 80
+ 2 x 30 = 1,122 um tall, and with the north band it takes 1,422 um of the
core's 1,501 um.

.. list-table:: Macro rows
   :header-rows: 1
   :widths: 16 22 44 18

   * - Row (from south)
     - Orientation
     - Macros
     - Channel
   * - 1
     - MX, pins north
     - map in the east column, west slot left to logic
     - A
   * - 2
     - R0, pins south
     - bank 0
     - A
   * - 3
     - MX, pins north
     - bank 1
     - B
   * - 4
     - R0, pins south
     - bank 2
     - B
   * - 5
     - MX, pins north
     - bank 3
     - C
   * - 6
     - R0, pins south
     - staging low, staging high
     - C

In each bank row the low macro is in the west column and the high macro in the
east column. Data flows west to east. Writes enter each channel at its west
mouth from the merge logic, and drain data leaves at its east mouth. The ingress
sits in the west strip beside the TLP pins and under staging. The tracker,
scoreboard and read unit sit together in the northwest and centre of the north
band, so the read address fans out to its comparators locally. The drain is in
the east strip. The AXI port registers are fenced within about 200 um of the
northeast corner, close to both the north edge of the base revision and the east
edge of the ECO, and both AXI pin ranges start at that corner. The registers and
the AHB slave are in the southwest beside their pins, and the scan pins are on
the south edge, east part.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Pins
     - Edge (base)
     - Edge (ECO)
   * - TLP
     - 300
     - west
     - west
   * - AXI
     - 258
     - north, east half
     - east, north part
   * - AHB
     - 82
     - south, west part
     - south, west part
   * - Scan and test
     - 18
     - south, east part
     - south, east part
   * - Clocks and resets
     - 4
     - southwest corner
     - southwest corner

The 300 TLP pins take about 5 um each along the 1,515 um west edge, and the 258
AXI pins about 4.4 um each along the 1,135 um of the north edge's east half.


Clock tree
==========

``clk_core`` enters at the southwest corner. A trunk of strong buffers on
Metal3 and Metal4, with a non-default rule and no loads along it, runs to one
distribution point near the centre of the die, where the gap between the macro
columns meets channel B. The route from the corner to the centre is about
1,135 + 758 = 1,893 um. From there an H-tree with branches of matched length
feeds the west strip, the north band, the east strip and the three channels,
and the tree builder balances the leaves below its taps with at most eight
loads per driver. A tap that is nearest to fewer than 32 loads is left out, and
its loads join the nearest remaining tap, because the shallow tree below a
small tap would otherwise need a long string of delay buffers to reach the
others. The farthest sinks, the AXI registers in the northeast, are
again about 1.9 mm from the distribution point. Taps along the trunk would give
the west strip a far shorter delay than the northeast corner, which is why the
trunk carries no loads.

.. list-table:: Insertion delay budget at the slow corner
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - trunk to the distribution point
     - 0.8 ns
   * - H-tree to the taps
     - 0.8 ns
   * - leaves
     - 0.9 ns
   * - total (the specification's cap is 3.0 ns)
     - 2.5 ns

Run 019 measures 2.399 ns of insertion at the slow corner as the mean of early
and late arrival, and 2.519 ns as the latest late arrival, 19 ps over this
budget and within the cap.

The skew over every ``clk_core`` sink, flops and macro clock pins, must stay
within 0.6 ns at every corner. The cap binds the project's clock report, which
takes each sink at the middle of its early and late arrival, and the design aims
at 0.5 ns at the slow corner to keep 0.1 ns of the cap.

.. list-table:: Clock budget at the slow corner
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Plan
     - Run 019
   * - macro clock lead before the mean flop arrival
     - 0.15 ns, within 0.0625 ns
     - 0.125 ns
   * - spread of the macro pins among themselves
     - 0.1 ns
     - not measured
   * - flop span
     - 0.45 ns
     - 0.421 ns
   * - latest flop above the mean
     - 0.225 ns
     - 0.159 ns
   * - earliest flop below the mean
     - 0.3 ns
     - 0.262 ns
   * - skew, project's clock report
     - 0.5 ns
     - 0.421 ns
   * - skew, sign-off's figure
     - no bound
     - 0.433 ns

The lead helps both the macros' read paths and their input hold. The balancing
adds delay in steps of 0.125 ns, so the lead lands within half a step of 0.15 ns.
The delay that brings the registers of an early clock gate up to the taps is
added below the gate, on its gated clock, where it toggles only while the gate
is open.
At the largest lead, the earliest macro pin stands 0.2125 + 0.05 = 0.2625 ns
below the mean, and the widest spread is 0.2625 + 0.225 = 0.49 ns, within the
aim. In run 019 the macro pins lie inside the flops' spread, and the skew is the
flop span. Release 1.0 had planned 0.35 ns of flop span and measured 0.579 ns of
skew (run 013).

``clk_fabric`` is a small tree over about 160 flops in the southwest, and
``clk_fabric`` paths are not limited by skew. Insertion delay, skew and
utilization are measured by the project's own scripts on the routed layout.


Power grid
==========

The grid has Metal1 followpins along the rows, Metal5 straps running east to
west and TopMetal1 straps running north to south, with a macro grid on Metal5
over each SRAM that connects its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` Metal4
pins. The block's supply pins are its TopMetal1 straps, which are fed from the
top's TopMetal2. TopMetal2 belongs to the top and is left free. Placement and
routing use Metal2 to Metal5 for signals and Metal3 to Metal5 for clocks at
every stage.

The specification's limit on static IR drop is 3% of the supply on each rail,
for the chip. The drops of the block and the top add, so the limit is shared
between them. The block takes 1.0% (12 mV of the kit's nominal 1.2 V) from its
feed points to its cells and macros, and the top 2.0% (24 mV) from the chip's
supply to the feed points. The feed points are the crossings of the top's
TopMetal2 straps with the block's TopMetal1 straps, which the wcb Integration
Notes, section Power, require of the top. The sign-off's static analysis feeds
the block at exactly these points, and a goal of the sign-off configuration
holds its result to the block's 1.0%. On the database of run 005, at the
workload's 56.1 mW, the drop was 0.089% (1.07 mV).

Every power figure in this specification, the goals and their derivations
included (the clock gates, the speed grade's aim, the derivative's split by
class), is sign-off's power at the workload. Power averaged from each pin's own
activity counts a macro port whose enable and write or read enable share one
net at less than its access rate. The power that a top budgets with prices every
macro clock edge by the state of the port's enables at the Liberty's energy and
is 13 to 16 mW higher on every level. The wcb Integration Notes, section Power
at the workload, give both figures.


Scan
====

Every flop is swapped to ``sg13g2_sdfrbpq_1`` after synthesis and stitched into
one of eight chains by location after global placement. Chains 0 to 6 hold the
``clk_core`` flops, 1,320 or 1,321 each, and chain 7 holds the 137
``clk_fabric`` flops. At the 25 MHz shift clock a load of the longest chain
takes about 1,321 x 40 ns = 53 us. No chain ends on the first stage of a
synchronizer. In
RTL ``scan_in`` is unconnected and ``scan_out`` is tied low until the chains are
stitched. ``test_mode`` bypasses the reset synchronizers, and ``scan_en``
opens every clock gate. The macros are not in the chains. Their outputs are
captured by flops that are.

``scan_en`` reaches 9,614 pins (every scan flop and clock gate) through a
buffer tree that the scan stitch builds from the placed pins. Leaves take at
most eight pins near each other, and each level above takes at most eight
buffers, so the tree has five levels and 1,376 buffers (run 017). The fanout
limit of 8 is the library's default. The tree is kept from later repair. With
``scan_en`` switching and a quarter of the 40 ns shift period outside the block,
its worst slew at the slow corner is 1.45 ns against the library's 2.51 ns, and
the worst setup slack at a scan enable pin is 24.9 ns (run 017, placement
estimate).

Constant inputs, such as the reset pins of registers without a reset and the
macros' self-test ports, are tied by location after global placement. Each tie
cell drives at most eight pins near it, and no constant net carries a buffer.


Port timing budgets
===================

The port budgets are the top's. The transaction layer is adjacent to the west
edge and keeps 2.7 ns of the period for its own side, the AXI interconnect is
farther away and keeps 3.0 ns, and the AHB fabric runs at 50 MHz and keeps 8 ns
of its 20 ns period. The budgets count from the mean clock arrival at the
block's registers, so the absolute insertion delay cancels, and what remains is
each register's offset from the mean.

.. list-table:: Time left inside the block
   :header-rows: 1
   :widths: 22 14 20 14 30

   * - Interface
     - Base delay
     - Left inside (base)
     - ECO delay
     - Left inside (ECO)
   * - TLP, ``clk_core``
     - 2.7 ns
     - 4.55 ns
     - 3.4 ns
     - 3.85 ns
   * - AXI, ``clk_core``
     - 3.0 ns
     - 4.25 ns
     - 3.75 ns
     - 3.50 ns
   * - AHB, ``clk_fabric``
     - 8 ns
     - 11.75 ns
     - 8 ns
     - 11.75 ns

The time left is the period less the external delay and the 0.25 ns setup
uncertainty. An output path then spends up to 0.225 ns (0.159 ns in run 019) on its register's offset
above the mean arrival, about 0.13 ns on 5% OCV over a 2.5 ns insertion delay,
and about 0.45 ns on the clock-to-output of ``sg13g2_sdfrbpq_1`` driving a
buffer at the slow corner. On the moved AXI outputs of the ECO this leaves
3.50 - 0.225 - 0.13 - 0.45 = 2.70 ns for buffers and route. The longest moved
route runs from the register fence, 200 um deep, to the far end of the east pin
range, 258 pins at about 2.8 um, which is about 900 um in all and about 0.9 ns
with repeaters at the slow corner (estimate). The written pin order packs the
pins at 0.84 um into 217 um, and the longest moved route measured 605 um, which
takes 1.36 ns without a repeater (section ECO revision, run 010). An input path
loses its capture register's offset below the mean, up to 0.3 ns (0.262 ns in
run 019), the same OCV and about 0.3 ns of setup. On the ECO's TLP inputs this
leaves 3.85 - 0.3 - 0.3 - 0.13 = 3.12 ns for the input buffer, the route and one
logic level. The widest such load is ``axi_wready``, which enables the two
entries of the W output register (146 flops) through a buffer tree of about
three levels and one multiplexer, about 1.2 ns. These paths are therefore
budgeted at the ECO's delays from the start, so the ECO can meet them by
buffering and sizing alone.

The AHB slave decodes ``HREADYOUT``, ``HRESP`` and ``HRDATA`` in the data phase
from the address-phase flops, because AHB-Lite needs a zero-wait response to an
IDLE transfer while a slave with a boundary flop on ``HREADYOUT`` could not
decide it in time. Its path (clock-to-output, an eight-way register decode, a
32-bit multiplexer and the route to the south edge) is about 2.5 ns of the
11.75 ns available (estimate).


Macro timing
============

The macro's clock-to-output is 5.32 ns at the slow corner at a nominal load and
input slew, and rises to 5.40 ns at its maximum output load of 0.064 pF. A read
captured by a flop in the next cycle has 7.50 - 0.25 (uncertainty) - 5.32 -
0.27 (5% late OCV on the macro) - 0.30 (flop setup) = 1.36 ns left, and about
1.3 ns after OCV on the clock paths. The clock lead of 0.15 ns at the macro
pins adds to this for a capture flop at the mean arrival. A capture flop at the
earliest arrival of run 019, 0.262 ns below the mean, leaves about
1.36 - 0.262 + 0.125 = 1.22 ns. The margin covers a
short route to a flop beside the pins and nothing more, so every macro output
is captured with no logic between the pin and the flop, and the capture flops
are placed in the channel in front of their macro.

The write side is not critical. Address and enable setup is at most about
0.85 ns at slow input slews, data and mask setup is negative, and the write
registers in the channel are one short route away.


Hold repair
===========

The kit's Liberty gives a ``DIN`` and ``BM`` hold time of about 1.03 ns at the
slow corner with a sharp input slew, against a minimum clock-to-output of about
0.26 ns from a flop beside the pins. The macro clock lead helps by 0.15 ns
against a flop at the mean arrival, and the earliest flop of run 019 leads the
macros by 0.262 - 0.125 = 0.137 ns, so the slack before repair is between
0.15 + 0.26 - 1.03 - 0.05 = -0.67 ns and -0.137 + 0.26 - 1.03 - 0.05 =
-0.96 ns. One ``sg13g2_dlygate4sd3_1`` adds 0.54 to 0.66 ns at the slow
corner, so by this estimate each pin needs one or two delay cells.
At the fast corner the hold time is about 0.40 ns and the repair leaves positive
slack. The written pins are ``DIN`` and ``BM`` of port A on all eleven macros
(704 pins) and of port B on the map, which the drain clears (64 pins). The
address and enable pins have hold times of about 0.37 to 0.46 ns and slack near
zero, and about half of their 242 pins are expected to need a cell. The
estimate is about 1,000 to 1,660 delay cells, placed in the channels, which are
sized for them. The repair of release 1.0 placed 2,131 hold cells and that of
release 1.1 placed 640 (run 019). The estimate takes the hold time at a sharp
input slew, and the gap to the measured count was not traced. The slow corner sets the repair here, unlike most designs, because the
macro's hold time grows faster than the flop's delay at low voltage.


ECO revision
============

The ECO revision starts from the routed base database. It moves the AXI pins to
the north part of the east edge, starting at the northeast corner, in a written
pin order, raises the TLP delays to 3.4 ns and the AXI delays to 3.75 ns, and
repairs timing by buffering, sizing and copying gates. Clock buffers, clock gates and flops
keep their cells and places, and at most 3% of the base's instances without
fill, 1,395 of the 46,532 of the rebuilt base, are added, resized or moved. The
ECO changes no RTL, its netlist is proved equal to the synthesized netlist of
the base's RTL and to the routed base, and the revision is signed off with the same limits in its own configuration.
Because the locked port budgets bind first in that configuration, the raised
budgets are checked by a project script on the ECO's constraints and timing
reports.

Pin order
---------

The AXI pins lie on the east edge on Metal3 at a pitch of 0.84 um, every
second track of the 0.42 um grid, so that each pin keeps a free track beside
it. The first pin is centred 2.1 um (five tracks) below the core's north edge,
and pin k of the order, counted from 0, is centred at y = 1,623.30 - 0.84 k um.
The 258 pins take 216 um of the edge and end at y = 1,407.42 um, about 21 um
south of the port register fence.

The pins are grouped by channel in the order AW, W, B, AR, R from the
northeast corner. The AW port registers lie along the fence's north edge
beside the corner, so the AW pins come first, and the other channels follow in
the order of the base's north edge. Within a channel the handshake comes
first. The bits of a bus run from the least significant bit at the north. The
three inputs that no logic reads keep their places.

.. list-table:: East pin order, from the northeast corner southward
   :header-rows: 1
   :widths: 8 22 12 10 24 24

   * - Order
     - Port
     - Direction
     - Bits
     - First pin, y (um)
     - Last pin, y (um)
   * - 1
     - ``axi_awvalid``
     - output
     - 1
     - 1,623.30
     -
   * - 2
     - ``axi_awready``
     - input
     - 1
     - 1,622.46
     -
   * - 3
     - ``axi_awaddr``
     - output
     - 40
     - 1,621.62
     - 1,588.86
   * - 4
     - ``axi_awlen``
     - output
     - 8
     - 1,588.02
     - 1,582.14
   * - 5
     - ``axi_awsize``
     - output
     - 3
     - 1,581.30
     - 1,579.62
   * - 6
     - ``axi_awburst``
     - output
     - 2
     - 1,578.78
     - 1,577.94
   * - 7
     - ``axi_wvalid``
     - output
     - 1
     - 1,577.10
     -
   * - 8
     - ``axi_wready``
     - input
     - 1
     - 1,576.26
     -
   * - 9
     - ``axi_wdata``
     - output
     - 64
     - 1,575.42
     - 1,522.50
   * - 10
     - ``axi_wstrb``
     - output
     - 8
     - 1,521.66
     - 1,515.78
   * - 11
     - ``axi_wlast``
     - output
     - 1
     - 1,514.94
     -
   * - 12
     - ``axi_bvalid``
     - input
     - 1
     - 1,514.10
     -
   * - 13
     - ``axi_bready``
     - output
     - 1
     - 1,513.26
     -
   * - 14
     - ``axi_bresp``
     - input
     - 2
     - 1,512.42
     - 1,511.58
   * - 15
     - ``axi_arvalid``
     - output
     - 1
     - 1,510.74
     -
   * - 16
     - ``axi_arready``
     - input
     - 1
     - 1,509.90
     -
   * - 17
     - ``axi_araddr``
     - output
     - 40
     - 1,509.06
     - 1,476.30
   * - 18
     - ``axi_arlen``
     - output
     - 8
     - 1,475.46
     - 1,469.58
   * - 19
     - ``axi_arsize``
     - output
     - 3
     - 1,468.74
     - 1,467.06
   * - 20
     - ``axi_arburst``
     - output
     - 2
     - 1,466.22
     - 1,465.38
   * - 21
     - ``axi_rvalid``
     - input
     - 1
     - 1,464.54
     -
   * - 22
     - ``axi_rready``
     - output
     - 1
     - 1,463.70
     -
   * - 23
     - ``axi_rdata``
     - input
     - 64
     - 1,462.86
     - 1,409.94
   * - 24
     - ``axi_rresp``
     - input
     - 2
     - 1,409.10
     - 1,408.26
   * - 25
     - ``axi_rlast``
     - input
     - 1
     - 1,407.42
     -

Moved routes
------------

The cell on each AXI port's net moves with the pin, to the pin's row at the
core's east edge, inside the fence, which admits it. That cell is the port
buffer, or the delay cell that the base's hold repair put between the port and
its buffer. The rest of a port's chain stays, so the longest route that the move
makes lies inside an input chain. It runs 605 um from the delay cell beside
``axi_rdata[63]``, the southernmost data pin, to that bit's input buffer, which
stayed beside the base's north pins.

An AXI input has 7.5 - 3.75 - 0.25 = 3.50 ns inside the block, less the
capture register's offset from the mean clock arrival and its setup time. The
R buffer entries that ``axi_rdata[63]`` reaches are clocked 0.30 ns ahead of
the mean at the slow corner and take 0.46 ns of setup, which leaves 2.74 ns for
the port, the delay cell, the long route and the input buffer. The delay cell
(``sg13g2_dlygate4sd1_1``) drives the route's 0.108 pF in 0.69 ns and the input
buffer its four registers in 0.63 ns, 1.36 ns in all with the port, which
leaves about 1.4 ns (sign-off's extraction of run 010). A route of that length
therefore needs no repeater. The longest moved output route (409 um, from an
``axi_arlen`` output buffer to its hold cell beside the pin) is shorter, and
those paths keep more than 2.3 ns.

Port paths
----------

With the ECO's budgets, the tightest port paths are those where an AXI
handshake input reaches logic before a register. Their worst setup slack at
the slow corner is given below on sign-off's extraction, for the base with its
north pins, for the ECO before its repair, and for the final ECO database
(run 010). Every other TLP and AXI path has at least 1.1 ns, and hold on every
port path is at least 0.048 ns at the fast corner.

.. list-table:: Worst setup slack of the tightest port paths, slow corner (ns)
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - Port
     - Path
     - Base, north pins
     - East pins, before repair
     - Final
   * - ``axi_arready``
     - AR handshake into the read unit's count of owed beats
     - 0.054
     - -0.002
     - 0.055
   * - ``axi_rvalid``
     - R handshake into the same count
     - 0.256
     - 0.197
     - 0.197
   * - ``axi_wready``
     - W output register enables
     - 0.644
     - 0.587
     - 0.587
   * - ``axi_awready``
     - AW output register enables
     - 0.621
     - 0.800
     - 0.800
   * - ``tlp_cpl_ready``
     - completion output register enables
     - 0.784
     - 0.784
     - 0.784
   * - ``tlp_cpl_data``
     - completion data out of its register
     - 0.998
     - 0.998
     - 0.999

``axi_arready`` and ``axi_rvalid`` gate the operands of the 10-bit sum that
counts the beats owed to accepted reads, so each passes about 19 gates before
its register, which is clocked 0.30 ns ahead of the mean. On the east edge the
AR pins are about 250 um east of that logic, and the path misses by 2 ps.
Sizing gains at most 4 ps there, because the path's gates already use their
fastest pins and the library's larger sizes of them are no faster at these
loads. The first gate behind the ``axi_arready`` buffer also drives three other
branches of the sum. The ECO copies it beside itself, and the copy takes those
three loads, which leaves the late path 0.055 ns.

The ECO's change count against the routed base is 256 of 46,532 instances
(0.55%): the 255 moved port cells and the copy. Before its timing repair the
ECO repairs slew and load with the case analysis of the scan enable and test
mode lifted, because sign-off judges those nets as if they switched. On the
base of run 009, whose last repair does the same, it found nothing to change.

Metal revision
==============

The metal revision adds ``STATUS[4]`` (STRAY) and raises ``ID`` to 0x57CB0101
(wcb Interface, sections Writes and Registers) by rewiring spare cells of the
routed base, so every base layer stays as taped out. The RTL change is a patch
to a copy of the frozen RTL. It adds one register in the core
(``u_regs.flag_stray``), one bit at the top of the status snapshot and one at
the top of the status mirror, and two read-data terms.

.. list-table:: Logic of the metal revision
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Function
   * - stray B
     - ``u_scoreboard.response_valid`` and ``u_scoreboard.empty``, the B
       response that the scoreboard drops
   * - stray R
     - ``axi_rvalid``, ``axi_rready`` and no beats owed (``beats_owed`` = 0)
   * - ``u_regs.flag_stray``
     - set by either, cleared by the core reset
   * - ``u_regs.status_snapshot[68]``
     - the flag, loaded with the other snapshot bits
   * - ``u_regs.status_mirror[68]``
     - the snapshot bit, loaded with the other mirror bits, cleared by the
       fabric reset
   * - ``ahb_hrdata[4]``
     - the base's term, or the mirror bit in a read of offset 0x08
   * - ``ahb_hrdata[0]``
     - the base's term, or 1 in a read of offset 0x1C

A script maps this logic onto the spare cells of the routed base database. It
finds each signal that the change reads by its function over the named
registers and ports, not by the net names of the layout, so the same script
serves a rebuilt base. Where a register is only available in its complement
(``u_scoreboard.empty`` resets to 1 and is kept inverted), a spare inverter
restores it. A net takes a new load only while it has fewer than eight, the
Liberty fan-out limit, and of the copies of a signal the nearest with room is
taken. The flag's register and gates sit in the spare clusters beside the read
unit and the scoreboard in the northeast. The flag crosses the die to the
register unit over two spare ``sg13g2_buf_8`` cells, one beside the flag and
one halfway. The snapshot and mirror bits and the read-data terms use the two
clusters inside the register unit. The snapshot register has no reset, so its
reset pin is held high by a spare inverter on its own tie cell.

The layout script opens the routed base, connects the spare pins, removes the
wires of every net whose pins changed and routes them again incrementally. It
places, moves, resizes and removes no cell, and it fails if the cells, their
masters, places or orientations differ from the base. Sign-off of the metal
revision compares its layout with the routed base under ``[frozen]`` with
``base_layers``, ports, pins, pin order and outline, and holds TopMetal1 and
TopVia1 unchanged, where the power grid's straps lie. Equivalence is proved
against the synthesized netlist of the patched RTL.

The three spare flops that the change clocks have no scan input, so they stay
off the scan chains, which are those of the base. The project's scan shift
check leaves out the spare flops whose clock is tied and passes the three only
because they are listed. The manufacturing test of the new logic is therefore
weaker than that of the rest of the block, and it was not measured.

Fix revisions
=============

The fix revisions ``wcb_fix`` and ``wcb_eco_fix`` read ``ID`` 0x57CB0102. Their
RTL is a copy of the frozen RTL patched to change that value alone, so they
keep the line age of section Line age like every other level.

Functional ECO
--------------

One layout script makes both levels from a routed database, the routed base
for ``wcb_fix`` and the routed ECO revision for ``wcb_eco_fix``. The patch is
derived, not written by hand. A script reads the start's netlist and the
synthesized netlist of the patched RTL and matches registers, clock-gate
enables, macro inputs and output ports by name. It compares their next-state
functions by simulation over the named registers and ports, on 4,096 random
patterns in which each word of a register bank is drawn with its own bias, so
that terms such as ``now`` at all ones occur. For each point that changed or
is new, it copies the fan-in of the new netlist until it reaches a net of the
start with the same function, and takes the copy of that net nearest to the
load that has fewer than seven loads. A copied gate may be placed on a free
spare of the same function within 60 um. The patched start is simulated again
on fresh patterns and must equal the new netlist at every point. The proof is
left to the equivalence checker, which compares the routed netlist of each
level with the synthesized netlist register by register.

A new flop, where the change has one, is an ``sg13g2_sdfrbpq_1`` cell named
as in the synthesized netlist. It joins the clock tree of its group without a
new clock cell, on the leaf net with fewer than eight sinks whose driver is
nearest the flop's legal place, and a gated flop is placed among the sinks of
that leaf, so its clock wire stays short. Each new flop also takes a copy of
the core reset or a tie cell with room, a copy of ``scan_en``, and a place in
the scan chain ahead of the nearest chain flop of its clock, whose scan input
it takes over. The layout script places the new cells on free sites with every
start cell locked, rewires the start pins, removes the wires of every changed
net and routes them again. It then extracts the wires, repairs slew,
capacitance, fan-out, setup and hold with every other cell and net held
(``dont_touch``), and routes the repaired nets again. It fails if a start cell
is moved, resized or removed, or a clock cell changes.

The comparison of the ID change copies 9 cells into each start and rewires
no spare, so ``wcb_fix`` has 9 cells more than the routed base (0.02%) and
``wcb_eco_fix`` 9 more than the routed ECO revision. The scan chains are those
of the start.

Speed grade
===========

``wcb_150`` is the fixed design (``rtl/`` with ``eco/fix_rtl.patch``, ``ID``
0x57CB0102) closed at 150 MHz on the base's die, ports and pin order, so that it
can take the base's place in the top. ``clk_core`` has a period of 6.667 ns at the
slow corner (1.08 V, 125 C) with 5% derates, 0.25 ns of setup uncertainty and
0.05 ns of hold uncertainty; ``clk_fabric`` stays at 50 MHz and scan shift at
25 MHz. The port budgets stay at the base's, 2.7 ns on TLP ports and 3.0 ns on
AXI ports, because the transaction layer's and the interconnect's own delays do
not shrink with this block's clock (wcb Design Review, finding G1); the scan
ports keep 1.875 ns outside the block. The grade is laid out anew from its own
synthesis, not by an ECO of a 133 MHz layout.

Budget at 6.667 ns
------------------

Each path class below has its budget at the grade's period and the change in the
grade's flow that closes it. The classes take each path by its ends
(``scripts/budget_classes.py``). ``make grade-budget`` times the routed
``wcb_fix`` at the grade's period and port budgets, every corner, lists each
failing endpoint (``scripts/budget_paths.tcl``, on sign-off's extraction, one
session a corner) and sorts the failures into these classes. A netlist mapped
for 7.5 ns and a placement made for it miss setup at the slow corner in the
classes that the table marks so, and meet hold at every corner; the record of
run 023 (Run 023: the routed wcb_fix timed at 150 MHz) gives the count and the
worst path of each class for the ``wcb_fix`` of release 1.3.

The terms that every register-to-register class shares, at the slow corner:
0.25 ns of uncertainty, 0.35 to 0.40 ns of setup of ``sg13g2_sdfrbpq_1``, 0.34 to
0.57 ns from its clock to ``Q``, and about 0.1 ns of clock OCV between two
registers far apart after the common part of their clock path is credited. That
leaves 6.667 - 0.25 - 0.40 - 0.45 - 0.10 = 5.47 ns for logic and wires,
against 6.30 ns at 7.5 ns; the 5% late derate is in the cell and wire delays.

.. list-table:: Path classes at 6.667 ns, slow corner
   :header-rows: 1
   :widths: 16 36 18 30

   * - Class
     - Budget at 6.667 ns
     - Netlist and placement made for 7.5 ns
     - Fix
   * - overlap check (``scan_page`` to ``flush_request``)
     - 5.47 ns for the range compare with every tag, the OR over the
       comparisons and the flush request
     - misses: weak gates drive long wires between the read unit and the
       tracker
     - synthesis at 6.667 ns, a placement made for it, and the second
       routed repair
   * - tag lookup (stage 5 to ``stage6_slot``)
     - 5.47 ns for the 32-way tag compare and the slot encode
     - misses: weak gates on the way to the slot encode
     - synthesis and placement
   * - line timeout (``now`` to ``timed_out``)
     - 5.47 ns for the 16-bit age compare and the wrap mark
     - misses: the fix's cells stand on the free sites that the ECO found
     - placement: the fix's cells sit with their cones
   * - drain pick (``pick_line``, ``oldest_stamp_q``)
     - 5.47 ns for the oldest-line choice
     - misses
     - synthesis and placement
   * - ``core_idle``
     - 5.47 ns for the OR over the free slots
     - misses
     - placement
   * - port paths
     - TLP 6.667 - 2.7 - 0.25 = 3.72 ns inside the block, AXI 3.42 ns; an
       output loses about 0.13 ns of OCV and 0.45 ns of clock to output,
       which leaves 3.14 ns (TLP) and 2.84 ns (AXI) for buffers and the
       route to the pins, less its register's clock arrival above the mean;
       an input loses the OCV and about 0.35 ns of setup, which leaves
       2.94 ns on AXI inputs for the buffer, the route and the logic, less
       its register's arrival below the mean
     - misses
     - placement of the port registers, as the base's floorplan sets them
   * - macro reads
     - 6.667 - 0.25 - 5.32 - 0.27 (5% on the macro) - 0.30 = 0.53 ns for
       the route from the pin to the capture flop, to which the macros'
       clock lead over the mean flop arrival adds and a capture flop's
       arrival below the mean takes away
     - misses
     - placement: capture flops in the channel in front of their macro
   * - macro writes and their hold cells
     - address and enable setup of up to 0.85 ns: 6.667 - 0.25 - 0.85 -
       0.45 - 0.27 = 4.85 ns for the route and up to two hold cells of 0.54 to
       0.66 ns each
     - meets
     - none needed
   * - write and drain buses to the four banks
     - 5.47 ns for a route across the die with repeaters
     - meets
     - none needed
   * - clock-gate enables
     - a gate sits one or two buffer levels above its registers and takes
       the clock about 0.35 ns earlier, so its enable has about 5.1 ns
     - misses
     - synthesis and placement
   * - fabric crossing
     - the bound of 6.667 ns (the faster period) without clock latency, for
       one flop-to-flop route
     - meets
     - none needed

No class needs an RTL change: every miss comes from a netlist mapped for
7.5 ns and a placement made for it, and none needs more logic levels than
6.667 ns allows once its gates are sized for the wires they drive. Synthesis at
6.667 ns, with the same 10% late derate as room for the layout, and a placement
of its own close every class; the README, section Targets and results, gives
the delivered layout's slack. No useful skew is used. The clock tree is built to
the base's plan, whose macro lead is 0.15 ns within 0.0625 ns (section Clock
tree); in the delivered layout the macros lead the mean flop arrival by
0.070 ns at the slow corner (release run 035, the project's clock report),
under that band, and the macro reads meet setup with it.

Layout of the grade
-------------------

The grade runs the base's stage scripts unchanged on its own netlist and
constraints (``mk/speed.mk``), from the base's floorplan: the same die, rows,
macro columns, channels, fences, pin order and power grid. It places no spare
cells: it is laid out anew from its netlist, so a later change of it is a new
layout too, and the base's spare rules (a cluster within 300 um of every cell,
two among the fabric registers) do not carry over to another placement
unchanged. Its global route leaves overflow at the mouths of channels B and C
that the detailed router clears, so the grade's gate on the global route's
overflow is 500 tracks.

The base's repair on the routed database (``timing_eco``) is timed on sign-off's
extraction. At 6.667 ns its own rerouting can lengthen a wire behind a weak gate
far enough to leave a path short, so a second repair (``flow/grade_eco.tcl``)
times the routed database on sign-off's extraction of the first, repairs slew
and load with a 10% margin and setup with a 0.06 ns margin, and routes the
touched nets again.

The grade has a power aim of its own: 57.3 mW at the workload, the energy per
cycle of release 1.3's ``wcb_fix`` at 150 MHz, which is the goal of the grade's
sign-off configuration. The shorter period maps more logic and needs more
repair buffers than ``wcb_fix`` has, so the second repair also saves power. It
makes smaller every cell whose paths keep 0.1 ns of setup slack, which lowers its
leakage and the load that its driver switches, and it takes out the hold cells
that the routed tree no longer needs: a delay cell whose hold slack exceeds its
own delay by 0.05 ns at every corner in both modes is removed and its loads
joined to its input, one at a time, so that each judgment sees the cells already
taken out; a delay cell next to a port stays, as that port's buffer. A removed
cell can leave a driver that was made smaller alone on a long wire, so slew and
load are repaired again, and hold is repaired last where it misses, with a
0.02 ns margin.

On the delivered layout the second repair took 42 of 356 delay cells out and
found no hold miss (release run 035), which leaves 314 delay cells
(``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``), under the estimate of 1,000
to 1,660 of section Hold repair; the grade's period does not change that
estimate, since a hold check does not depend on the period. The delivered layout
misses the power aim. The item is open in ``signoff/pending``, whose row gives the
cause, so the grade is not signed off; the README, section Targets and results,
gives its figures.


Derivative with 512-word macros
===============================

``wcb_m512`` (release 1.5) is the fixed design (``rtl/`` with
``eco/fix_rtl.patch``, ``ID`` 0x57CB0102) with its line buffer in four
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros instead of eight
``RM_IHPSG13_2P_256x32_c2_bm_bist``, on a die about 8% smaller. Staging (two
macros) and the byte-valid map (one) stay on the 256-word macro, so the block
has seven macros. The change is ``eco/m512_rtl.patch``, applied after the fix
to a copy of the frozen RTL. The macro wrapper ``wcb_sram_2p`` takes a
parameter ``DEPTH`` (256 or 512) that selects the macro. Ports, port budgets,
clocks, modes, registers, ``ID`` and the cycle behaviour at the TLP and AHB
ports are those of ``wcb_fix``, and the buffer still holds 32 lines of 256
bytes. The derivative is laid out anew from its own synthesis. The released
levels and ``rtl/`` are unchanged and rebuild to the same databases.

Buffer mapping of the derivative
--------------------------------

Each of the two 64-bit banks is a low macro (data bits 31 to 0) and a high
macro (bits 63 to 32), written under their bit masks as in the base. Address
bit 3 of a beat selects the bank, and the bank word is ``{s, address[7:4]}``
(9 bits), so each bank holds 16 words of every line and 512 words in all. Beat
k of a drained line is read from bank ``k[0]``, word ``{s, k[4:1]}``. The map
is unchanged. Its word ``{s, address[7:5]}`` holds the valid bits of four
beats, two in each bank, and beat k takes its strobes from byte lane
``k[1:0]`` of that word.

.. list-table:: Buffer mapping of wcb_m512
   :header-rows: 1
   :widths: 12 36 24 28

   * - Bank
     - Macros
     - Beats
     - Word
   * - 0
     - ``u_bank0_low``, ``u_bank0_high`` (512x32)
     - even (address bit 3 = 0)
     - ``{s, address[7:4]}``
   * - 1
     - ``u_bank1_low``, ``u_bank1_high`` (512x32)
     - odd (address bit 3 = 1)
     - ``{s, address[7:4]}``
   * - map
     - ``u_map`` (256x32)
     - all, four to a word
     - ``{s, address[7:5]}``

Read timing of the 512-word macro
---------------------------------

The table gives the clock-to-output of ``DOUT`` from the kit's Liberty, the
``cell_rise`` and ``cell_fall`` tables of ``B_DOUT`` against ``B_CLK`` (port A
has the same tables). Their first index is the slew at the clock pin and their
second the load on ``DOUT``. The first entry of each table (the smallest slew
and load) is read, because it is the smallest delay of the table and so the
bound for hold at the fast corner. The slow and typical figures are the larger
of rise and fall, and the fast figures the smaller. The delay grows with both
indices, so the slow figure at the first entry is the most favourable for
setup.

.. list-table:: Clock-to-output of DOUT (ns)
   :header-rows: 1
   :widths: 34 34 16 16

   * - Corner
     - Entry read (clock slew, load)
     - 256x32
     - 512x32
   * - slow (1.08 V, 125 C), maximum
     - 0.0080 ns, 0.0008 pF
     - 5.25
     - 6.56
   * - slow, maximum
     - 0.1920 ns, 0.0051 pF
     - 5.33
     - 6.62
   * - typical (1.20 V, 25 C), maximum
     - 0.0056 ns, 0.0008 pF
     - 3.04
     - 3.90
   * - fast (1.32 V, -55 C), minimum
     - 0.0040 ns, 0.0008 pF
     - 1.87
     - 2.35

A read captured on the next edge has 7.5 - 0.25 - 6.56 x 1.05 = 0.36 ns left
after the uncertainty and 5% late OCV on the macro. That must hold the capture
flop's setup (0.30 ns in section Macro timing), about 0.06 ns of OCV on the
clock paths and the route from the pin, so nothing is left for the route. One
cycle would close only if the bank macros' clock pins led the mean flop arrival
by enough to cover a capture flop at the earliest arrival (0.262 ns below the
mean in run 019) and a short route of about 0.05 ns, which is at least 0.31 ns.
The tree adds delay in steps of 0.125 ns, so the lead would be set at 0.375 ns.
With the latest flop 0.225 ns above the mean (section Clock tree) the skew
would then be 0.60 ns before the macro pins' own spread of 0.1 ns, which puts
it over the specification's cap of 0.6 ns. At a slower clock slew and a larger
load the macro takes longer (6.62 ns at 0.192 ns and 0.0051 pF), and the
shortfall grows.

Two-cycle bank read
-------------------

The bank read therefore takes two cycles. The drain issues the read of beat k
(``drain_read``) in one cycle, and in the next the port B registers
(``bank_b_en``, ``b_addr``) present it to bank ``k[0]``, whose macros sample
it at the edge that ends that cycle (the read edge). ``bank_read`` marks the
first cycle after the read edge and ``bank_capture_en`` the second, and
``bank_capture_en`` opens the clock gate of the bank's capture flops, so the
capture loads on the second edge after the read edge. Consecutive beats of a
line alternate between the banks, and so do the last beat of a burst (odd) and
the first beat of the next (even). A bank is therefore read at most every
other cycle, and its output holds from the read until its next read edge,
which is no earlier than the capture edge.

.. list-table:: Drain stages of wcb_m512 against wcb_fix
   :header-rows: 1
   :widths: 10 40 50

   * - Stage
     - ``wcb_fix``
     - ``wcb_m512``
   * - 0
     - line chosen, AW registered, scoreboard entry written
     - same
   * - 1
     - wait for merges in flight
     - same
   * - 2
     - bank and map read on port B
     - same
   * - 3
     - bank and map data captured beside their macros
     - first cycle of the bank read, map data captured (``map_stored``)
   * - 3b
     -
     - second cycle of the bank read, bank data captured and map strobes
       registered again (``map_capture``), slot freed after beat 31
   * - 4
     - bank select, strobes aligned
     - same, bank ``k[0]`` and lane ``k[1:0]``
   * - 5
     - repeater register
     - same
   * - 6
     - W registered at the boundary
     - same

The constraints set a multicycle of 2 for setup and 1 for hold from the
``B_CLK`` pins of the four bank macros to their capture flops
(``u_linebuf.g_capture[k].stored``) and to nothing else. The setup check is
then at the second edge, with about 15 - 0.25 - 6.89 - 0.30 = 7.6 ns left for
the route, and the hold check stays at the launch edge. The map read, the
staging reads and every other macro path keep one cycle.

Hold at the launch edge is set by the fast corner. The data changes no earlier
than 2.35 x 0.95 = 2.23 ns after the macro's clock edge, with 5% early OCV.
Against a capture flop at the mean arrival the macro lead of 0.15 ns, the hold
uncertainty of 0.05 ns and a flop hold time of at most 0.10 ns
(``sg13g2_sdfrbpq_1`` at the fast corner) leave about
+1.9 ns, and against a flop at the latest arrival, 0.225 ns above the mean at
the slow corner, about +1.7 ns. The bank's next read edge is at least two
edges after the read, so it launches no earlier than the capture edge and
meets the same check.

Condition of the multicycle
---------------------------

The multicycle is valid only while no bank is read in the cycle after its own
read and the capture loads exactly two edges after the read. Two assertions in
``wcb_linebuf`` state this for each bank k on ``clk``, outside reset:

.. list-table:: Assertions of the two-cycle read
   :header-rows: 1
   :widths: 28 72

   * - Assertion
     - Property
   * - ``bank_read_spacing``
     - ``bank_read[k]`` and ``bank_b_en[k]`` are never both 1, so bank k is
       not read in the cycle after its own read
   * - ``bank_capture_edge``
     - ``bank_capture_en[k]`` equals ``bank_b_en[k]`` of two cycles earlier,
       so the capture loads on the second edge after the read edge
   * - ``read_hold_collision``
     - in ``wcb_sram_2p`` with ``DEPTH`` 512: no word is written on one port
       in the cycle after the other port read it

The first two are armed once reset has been seen low, like the wrapper's
collision check, and are on in every testbench run of the derivative.
``read_hold_collision`` extends the wrapper's ``port_collision``, which covers
the read edge, to the second cycle of a read.

The line buffer alone does not keep ``bank_read_spacing``, because it takes
any beat order at its drain inputs. The property holds because the drain
steps the beat by one for each read and a line has an even number of beats.
``make m512-proof`` therefore proves both properties on the drain and the line
buffer together, connected as in ``wcb``, with the tracker, the scoreboard and
the AXI handshakes left free, outside reset. ``make m512-proof-faults`` runs
the same proof on two faulty copies and must see each fail: a drain that steps
from beat 6 to beat 8, which reads bank 0 in two consecutive cycles, and a
capture enable taken from the read's first register, which captures one edge
early.

Credits and the W buffer
------------------------

The drain issues a read only against a credit for an entry of the W buffer,
and a credit returns when its beat moves from the buffer to the W output
register. The loop from an issue to the return of its credit is seven cycles
in the derivative (six in ``wcb_fix``): the issue, stages 2, 3, 3b, 4 and 5,
and the cycle in which the beat leaves the buffer. Seven credits and a
seven-entry W buffer (``W_CREDITS`` = 7) keep one read in every cycle, so W
can carry one beat in every cycle as in ``wcb_fix``. With six credits the
drain would issue six beats in seven cycles, 133.33 MHz x 8 B x 6/7 =
914 MB/s against the specification's goal of 1,060 MB/s, and a due line
would miss the bound of the wcb Interface, section Timeout and enable. The
workload shows the second and not the first: with six credits its ingress
figure stays at 1,066.7 MB/s, since the 32-line buffer takes up the drain's
deficit over the measured window, while the drain falls behind (9,004 cycles
against 7,832) and 35 due lines miss the bound, which stops the run
(``make m512-credit-fault``).

The read pipeline is never held between a read and its capture. Under W
back-pressure the credits run out and issue stops, and the beats already read
go on into the W buffer, which has an entry for every credit.

Map alignment
-------------

The map read stays one cycle on its 256-word macro, because the drain clears
the word on port B in the next cycle, with the read of the second beat of the
word. The map data is captured beside the macro (``map_stored``) on the edge
after its read and registered once more (``map_capture``, under the gate of
``map_align``) on the edge that captures the bank data of the word's first
beat. Stage 4 then finds the strobes of the four beats of the word beside
their data, and ``map_capture`` changes only at the next map read, four beats
later.

Slot freeing
------------

The drain frees a slot (``slot_free``) on the edge that captures the bank data
of its beat 31, one edge later than in ``wcb_fix``. Its last map word was
cleared earlier, with the read of beat 29. Stage 6 can allocate the slot from
the next cycle, and a merge into the new line writes port A of a bank no
earlier than two edges after that capture, so a word is never written while
its read is in flight, which ``read_hold_collision`` also checks.

W after AW
----------

Stage 3b delays every W beat by one cycle after its read, so the first W beat
of a burst trails its AW by one more cycle than in ``wcb_fix``. The wcb
Interface relates W to AW only as AXI does: the block raises neither valid in
wait for the other channel's ready, and W beats follow the AW order. It gives
no cycle count between AW and W, so the extra cycle changes nothing that it
specifies. Its bounds on AW (edge 14 for a flushed line in section Requests
that meet, and 24 + 32n cycles for a due line in section Timeout and enable)
count to the AW, which stage 3b does not move, as long as seven credits keep
the reads at one per cycle. The fix bench's cases ``aw_hold`` and
``aw_hold_long`` check the due-line bound on the derivative in
``make m512-bench``. The timeout run's raise of ``TIMEOUT`` behind a held AW
passes there as on every level (wcb Design Review, finding W4).

Pipeline model
--------------

The pipeline model (section Protocol models) is unaffected. Its rule ``clock``
reads a beat's word and moves it into a two-entry queue that stands for drain
stages 3 to 6 in the same step as the read, and on the last beat it clears the
map word and frees the slot in that step too. Neither the read's latency nor
the credit count is a state of the model, so stage 3b, the second read cycle
and the seven credits lie below its detail, and the model stands for the
derivative as it stands for ``wcb_fix``. ``make model`` passed on it unchanged
beside run 027 (three models without error, ten mutants caught). The window between a bank read and its
capture is therefore not model-checked: ``make m512-proof`` proves the read
spacing and the capture edge, and the simulation assertions check the rest.

Power of the derivative
-----------------------

The derivative keeps the base's power goal of 51.2 mW at the workload and aims
at ``wcb_fix``'s 50.93 mW. Its layout reads 54.29 mW by sign-off (run 026),
which misses the goal. The table splits sign-off's instance power by class
(``scripts/power_classes.py``).

.. list-table:: Power at the workload by class (mW, run 026)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - ``wcb_fix``
     - ``wcb_m512``
     - Difference
   * - line-buffer banks
     - 4.71
     - 9.27
     - +4.56
   * - map and staging macros
     - 17.90
     - 17.91
     - +0.01
   * - clock tree and clock gates
     - 9.36
     - 8.66
     - -0.70
   * - registers
     - 14.31
     - 14.56
     - +0.25
   * - hold cells and other logic
     - 4.65
     - 3.88
     - -0.77
   * - total
     - 50.93
     - 54.29
     - +3.35

The banks carry the difference. Every beat is still written once and read
once from one bank, two macros at a time, but each 512x32 macro now takes
half of all accesses on each port instead of a quarter, and its Liberty gives
42.3 pJ for a write and 36.0 pJ for a read at the typical corner, against
33.4 pJ for a write of the 256x32 macro. Power averaged from each pin's own
activity counts a port whose enable and write enable share one net at less than
its access rate, and sign-off gives a bank macro 2.31 mW against 0.59 mW in
``wcb_fix``. The clock tree and the logic take 1.5 mW
less, from the smaller die's shorter wires and the attempts below. No change within the line
buffer, the drain or the wrapper lowers the number of bank accesses at the
workload, and three attempts on the rest (a routed power repair, smaller
clock-tree buffers, synthesis weighing power) took 0.35 mW off, so the miss
stands in ``signoff/pending``.

Area and outline
----------------

The LEF sizes are 685.49 x 219.77 um (150,650 um2) for the 512x32 macro and
702.83 x 136.97 um (96,267 um2) for the 256x32 macro, so the seven macros take
4 x 150,650 + 3 x 96,267 = 891,400 um2, against 1,058,933 um2 in the base. The
standard cells are taken at the 963,528 um2 without fill of the routed
``wcb_fix`` (run 022). The patch changes the flop count little: the banks
lose 128 capture flops, and the seventh W-buffer entry (73 flops), the map
alignment (32) and stage 3b (11) add about as many. The ``wcb_fix`` figure
includes the base's spare cells (13,811 um2), which the derivative need not
place, so the estimate is high by up to 1.4% of the standard cells.

At 52% utilization the core is (891,400 + 963,528) / 0.52 = 3,567,170 um2.
With the base's ring insets (20.16 um east and west, 22.68 um north and south)
a 3:2 die of about 2,367 x 1,578 um (3.74 mm2) holds a core of about
2,327 x 1,533 um. That is 8% below the base's 2,470.08 x 1,648.08 um
(4.07 mm2). The goal on the die area is 3.60 to 3.85 mm2, which at 3:2 spans
54.0% to 50.4% utilization.

Floorplan of the derivative
---------------------------

The base's structure stays: two macro columns between a west and an east
logic strip, a logic band across the north, writes entering the channels from
the west and drain data leaving to the east, and the AXI registers fenced near
the northeast corner. The columns keep the width of the 256-word macro
(702.83 um) and the 80 um gap of section Floorplan, 1,486 um in all, which
leaves about 420 um for each logic strip. The stack has four rows,
2 x 136.97 + 2 x 219.77 + 2 x 80 + 30 = 903 um tall, and with the north band
of about 300 um it takes about 1,203 um of the core's 1,533 um.

.. list-table:: Macro rows of wcb_m512
   :header-rows: 1
   :widths: 16 22 44 18

   * - Row (from south)
     - Orientation
     - Macros
     - Channel
   * - 1
     - MX, pins north
     - map in the east column, west slot left to logic
     - A
   * - 2
     - R0, pins south
     - bank 0 (512x32)
     - A
   * - 3
     - MX, pins north
     - bank 1 (512x32)
     - B
   * - 4
     - R0, pins south
     - staging low, staging high
     - B

In each bank row the low macro is in the west column and the high macro in
the east column. The pins keep the base's sides and order (TLP west, AXI on
the north edge's east half, AHB and scan south, ``clk_core`` at the southwest
corner), spaced for the shorter edges: about 5.3 um for each of the 300 TLP
pins along 1,578 um, and about 4.6 um for each of the 258 AXI pins along
1,183 um. The clock tree, the power grid and the scan structure (seven
``clk_core`` chains and one ``clk_fabric`` chain) follow the base, and the
block keeps its 1.0% of the specification's 3% IR drop (section Power grid).
The static IR analysis feeds the block at the crossings of the top's
TopMetal2 with the derivative's own TopMetal1 straps, derived from its outline
and strap pitch, because some of the base's feed points (up to x = 2,445 um
and y = 1,600 um) lie outside the smaller die.

Outline as built
----------------

The outline is fixed from the first placement's measured area. The floorplan
script sized the core from the synthesized netlist (685,789 um2 of cells,
137,502 um2 more for the scan flops, 18% for the tree and repairs, 891,400 um2
of macros) at 52% and 3:2: a core of 2,331.84 x 1,534.68 um inside insets of
20.16 and 22.68 um, a die of 2,372.16 x 1,580.04 um (3.748 mm2, 7.9% below
the base's 4.071 mm2). The first placement filled 51.6% of that core before
the clock tree and the first routed layout 51.7%, both within the floorplan check's
band of 2 points, so the outline was frozen at these figures in the
derivative's settings overlay (``flow/wcb_m512.tcl``).

The macro stack is 1,485.66 x 903.48 um at x = 443.04 um, which leaves west
and east strips of 422.88 and 423.30 um and a north band of 591.20 um. The
west column is flush with the 80 um column gap, so the narrower 512x32 macros
of rows 2 and 3 start 17.34 um east of the 256x32 staging macro above them.

.. list-table:: Macro rows of wcb_m512 as placed (lower left corner, um)
   :header-rows: 1
   :widths: 10 14 38 38

   * - Row
     - Orientation
     - West column
     - East column
   * - 1
     - MX
     - none (a hard blockage)
     - ``u_map`` (1,225.87, 62.68)
   * - 2
     - R0
     - ``u_bank0_low`` (460.38, 279.65)
     - ``u_bank0_high`` (1,225.87, 279.65)
   * - 3
     - MX
     - ``u_bank1_low`` (460.38, 529.42)
     - ``u_bank1_high`` (1,225.87, 529.42)
   * - 4
     - R0
     - ``u_staging_low`` (443.04, 829.19)
     - ``u_staging_high`` (1,225.87, 829.19)

The pins keep the base's edges, order, layers and pitches, placed from the
derivative's own edges (``doc/pins/wcb_m512.txt``): the 300 TLP pins on the
west edge from y = 287.70 to 1,292.34 um, centred, the 258 AXI pins on the
north edge from x = 2,350.08 um westward to 1,980.00 um, and on the south
edge ``clk_core`` at x = 22.08 um, the AHB pins from 60 um into the core and
the scan pins from three quarters of the core's width. ``make m512-pin-order``
holds the edge, place, pin and layer of each line to ``doc/pins/wcb.txt``.

Protocol models
===============

The merge, drain and read protocol is model-checked in two Murphi models. Both
models use two slots, two line
addresses, a scoreboard of two entries and two reads, and carry the identity of
the write as each byte's data, so that a byte's value tells which write it came
from. Writes and reads are one beat in either line, or two beats that cross
from the first line into the second. Each run covers ``LOW_WATER`` 0 and 1 and a
timeout that either never expires or may expire on the oldest open line in any
cycle, and ends with ENABLE low. The message model is asynchronous. Its units
exchange one-deep messages in atomic steps, and a message that the receiving
state does not expect is an error. The pipeline model takes one step per
``clk_core`` edge, with that cycle's inputs (request, late payload,
``axi_wready``, ``axi_bvalid``, timeout) as parameters, and contains the stage
table of this document with the tracker, the write header queue, the
scoreboard and the read queue. ``make model`` runs both outside CI.

.. list-table:: Properties checked by both models
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A slot is allocated only when it is free, has no valid bit, no merge in
       flight and no drain still reading it. A line address has at most one
       open slot, and a merge or a W beat carries only data of its own line.
   * - Data
     - Every byte that a read returns is the last write accepted before the
       read or a later one. Memory receives the writes to one byte in
       acceptance order, and the final memory holds the last accepted write of
       every byte.
   * - Order and messages
     - A B arrives only with a burst outstanding and retires the oldest. W and
       R beats match their AW and AR, with the last flag in place. Port A never
       writes a word of the line that port B reads or clears in the same cycle.
   * - Deadlock
     - Every state can reach the end state, from which the model restarts.
   * - Coverage
     - Each race that a fix addresses is reached at least once, and a cover
       that is not reached fails the run.

.. list-table:: Model runs (``make model``, four threads each)
   :header-rows: 1
   :widths: 40 16 22 22

   * - Run
     - State bits
     - States
     - Time
   * - messages, 2 writes and 2 reads
     - 175
     - 8,176,960
     - 24 s
   * - messages, 3 writes and 1 read
     - 203
     - 12,710,201
     - 37 s
   * - pipeline, 2 writes and 2 reads
     - 321
     - 9,047,750
     - 144 s

The message model with three writes and two reads passed 805 million states
in 13 minutes without finishing and was cut to the two runs above. The same
``make model`` run, which takes about nine minutes, also runs ten mutants of the
models, each with one safeguard removed, and every one fails with the expected
error.

Both models leave out error responses, unsupported and malformed requests, the counters and
``STATUS``, both resets and the map clear, the register crossings and the AHB
slave, the arithmetic of ``tlp_np_ok`` and the skid buffers, and the capacity of
staging and its segment queue. AW is always ready and R beats come one per
cycle, drain stages 3 to 6 are a two-entry FIFO, and a line has two beats of one
byte and one map word. The timeout is a free choice on the oldest open line,
and ENABLE falls only at the end. Because the requests are bounded, a read
starved by endless later writes cannot appear, so the hold of later writes is
modelled but its freedom from starvation is not proved. These parts are left
to the reference model and the testbench.

The plan gave no counterexample. Writing the models required the decisions
below, which the RTL must follow and which sections Merging, Draining and
Reads and the overlap check state.

1. Stage 5 merges only into a slot that is open in the registered state and not
   being chosen in that cycle, or into the slot that stage 6 allocates in that
   cycle for the same line, and compares again in every stalled cycle.
2. Allocation takes a slot that is free in the registered state, and a beat
   without a slot waits in stage 6.
3. Drain stage 1 is one cycle. A wait until no merge for the line is in stage 6
   or 7 was also found safe.
4. A chosen line is closed, and its AW register and scoreboard entry written,
   at the edge that ends the choice cycle, so a read sees it in every cycle
   until its B.
5. The slot is freed at the edge that captures beat 31. Freeing it after the
   last map clear alone fails (case M3 below).
6. A header queue entry stays until its write's last beat has left stage 6.
   With that rule the read's compare against the slot allocated in the same
   cycle is redundant (a run without it passed), and the compare against the
   line of any beat in stage 6 is kept as a safeguard. Retiring the entry when
   the last beat enters stage 6 and comparing only an allocating slot fails
   (case M7).
7. Reads issue in acceptance order, and the oldest read not yet issued is
   checked in every cycle against every slot that is not free, every
   scoreboard entry, every earlier header queue entry and the stage 6 beat.
8. A beat of a later write is held while the oldest read not yet issued waits
   and covers any byte of its line, and earlier writes are never held (case
   M4).
9. Every open line that overlaps a read not yet issued is flushed, one line per
   cycle, and no line is chosen while the scoreboard is full.
10. W beats carry the data of the line whose AW they follow, and bursts of one
    line keep their order through the single AWID.
11. A write with no enabled byte still opens its line.
12. A write that is both malformed and unsupported is counted as malformed
    (this choice is the reference model's and is not in the Murphi models).
13. The control transfer repeats the current value of the holding registers,
    so a pulse of ``CTRL.ENABLE`` shorter than one complete transfer can be
    missed by the core. This was found while the directed cases were written,
    and the wcb Interface document, section Registers, states the rule for
    software.

Each safeguard was removed in turn, and each removal gave a counterexample
that is now a directed case for the testbench. The reference model, a Python
model of the decode and ordering rules, generates the expected results of these
and of the other directed cases, 24 in all, and its 38 unit tests pass.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 6 40 54

   * - Case
     - Safeguard removed
     - Directed case
   * - M1
     - stage 5 closes the line chosen in its cycle
     - ``ce_drain_chooses_line_at_stage5``: two 8-byte writes to one address
       and a read of it, swept over the gaps
   * - M2
     - drain stage 1
     - ``ce_drain_meets_merge_in_flight``: two adjacent 8-byte writes and a
       16-byte read of both
   * - M3
     - slot freed only after beat 31 is captured
     - ``ce_slot_freed_before_last_read``: 32 lines filled, W held low over the
       last beats of the low-water drain, one more write needing the slot
   * - M4
     - earlier writes never held (removing it deadlocks)
     - ``ce_reads_behind_writes_same_line``: two writes and two reads of one
       address
   * - M5
     - compare with the write header queue
     - ``ce_read_behind_header``: a read one cycle after a write to it
   * - M6
     - compare with the scoreboard
     - ``ce_read_during_unanswered_burst``: a read while the burst's last W
       beats and its B are held back
   * - M7
     - header queue entry kept until stage 6 is left
     - ``ce_read_against_stalled_allocation``: a read of a write that waits in
       stage 6 for a slot while the buffer is full
