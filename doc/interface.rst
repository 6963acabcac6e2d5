Kiviuq-ROB interface
====================

Kiviuq-ROB is the read reorder buffer of one HBM3 channel. The channel scheduler allocates a slot for every read it issues, the two pseudo-channels return the two 256-bit sectors of each 64-byte line in any order, and the block releases whole lines to the partition crossbar in allocation order within each ordering stream. This document describes what is seen at the ports and registers. The block's insides are described in the specification.

There are 256 slots. Each line's data is held in one of four banks, and each request's header is held in a header macro. ``NUM_STREAMS`` ordering streams are provided. The specification accepts 6 to 12, and the released design has 6.

Clocks and timing conventions
-----------------------------

The block has three clocks, asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - clock
     - period
     - frequency
     - use
   * - ``clk``
     - 1.176 ns
     - 850 MHz
     - request, return and release ports, every register, memory BIST
   * - ``cfg_clk``
     - 5 ns
     - 200 MHz
     - register port handshake
   * - ``tck``
     - 20 ns
     - 50 MHz
     - test access port

Every input is sampled at the rising edge of its clock. A testbench drives inputs after a rising edge (at the falling edge, for example) and samples outputs before the next rising edge. Outputs change only just after a rising edge, with two exceptions: the handshake outputs fall at once when their reset is asserted, and ``tdo`` changes on the falling ``tck`` edge.

Cycle numbers count ``clk`` periods. "A transfer in cycle t" means that valid and ready are both high in cycle t, so the transfer happens at the rising edge that ends cycle t.

Every data port is registered at the boundary. An input goes straight to a flop and an output comes straight from one. The handshake inputs ``rel_ready`` and ``req_valid`` act within their own cycle, as every valid/ready port must.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 8 50

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - register port clock
   * - ``tck``
     - in
     - 1
     -
     - west
     - TAP clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - west
     - reset of the register port's ``cfg_clk`` side, active low, asynchronous assertion
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - west
     - TAP reset, active low, asynchronous, released on a falling ``tck`` edge
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - south
     - a read request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - south
     - the block can take a request in this cycle
   * - ``req_requester``
     - in
     - 6
     - ``clk``
     - south
     - requester ID (0 to 63), selects the ordering stream through the stream map
   * - ``req_txn``
     - in
     - 25
     - ``clk``
     - south
     - transaction ID, returned unchanged with the line
   * - ``req_bypass``
     - in
     - 1
     - ``clk``
     - south
     - release this line without ordering, honoured while ``CONTROL.bypass_enable`` is set
   * - ``req_slot``
     - out
     - 8
     - ``clk``
     - south
     - slot that a request transferred in this cycle takes
   * - ``ret0_valid``, ``ret1_valid``
     - in
     - 1
     - ``clk``
     - south
     - a sector is offered on return port 0 or 1
   * - ``ret0_ready``, ``ret1_ready``
     - out
     - 1
     - ``clk``
     - south
     - the port can take a sector in this cycle
   * - ``ret0_slot``, ``ret1_slot``
     - in
     - 8
     - ``clk``
     - south
     - slot of the returned sector
   * - ``ret0_sector``, ``ret1_sector``
     - in
     - 1
     - ``clk``
     - south
     - sector number, 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``ret0_data``, ``ret1_data``
     - in
     - 256
     - ``clk``
     - south
     - sector data
   * - ``rel_valid``
     - out
     - 1
     - ``clk``
     - north
     - a complete line is offered
   * - ``rel_ready``
     - in
     - 1
     - ``clk``
     - north
     - the crossbar takes the line in this cycle
   * - ``rel_data``
     - out
     - 512
     - ``clk``
     - north
     - line data, sector 0 in bits [255:0], sector 1 in bits [511:256]
   * - ``rel_requester``
     - out
     - 6
     - ``clk``
     - north
     - requester ID of the line's request
   * - ``rel_txn``
     - out
     - 25
     - ``clk``
     - north
     - transaction ID of the line's request
   * - ``rel_bypass``
     - out
     - 1
     - ``clk``
     - north
     - ``req_bypass`` of the line's request, as given
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - west
     - register access request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - west
     - byte address of the register
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - west
     - access done, read data valid
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - west
     - read data, valid while ``reg_ack`` is high after a read
   * - ``tms``
     - in
     - 1
     - ``tck``
     - west
     - TAP mode select, sampled on the rising edge
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - west
     - TAP data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - west
     - TAP data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - west
     - scan test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - west
     - scan chain outputs, 0 in the RTL, the chains are stitched in layout

In functional simulation ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0, except in the scan-mode case of the section Scan mode.

Request port
------------

A request transfers in cycle t when ``req_valid`` and ``req_ready`` are both high. It takes slot ``req_slot`` of cycle t. ``req_slot`` is the allocation pointer. It is 0 after reset and after a memory BIST run, it increments by one (modulo 256) after every transfer, and it changes at no other time. The scheduler tags the HBM command with it.

``req_ready`` is registered. It is high in a cycle only when all of these hold:

* the ``clk`` domain is out of reset, no memory BIST run owns the macros and the drain window has ended,
* the slot named by ``req_slot`` in this cycle is free,
* the header write queue has room for one more write.

Allocation never skips a slot. When the slot under the pointer is still in use, ``req_ready`` stays low even if other slots are free. The header write queue condition can lower ``req_ready`` for a single cycle during back-to-back requests (see `Where requests meet`_), so a testbench must not predict ``req_ready`` cycle by cycle.

A slot is freed once its line's data and header reads have been issued. With the output queue empty, a request can take it again from the cycle in which the line first shows ``rel_valid``. When lines wait in the output queue the slot may be taken again before its old line has left, because the line has already been read out. The released line always carries the data and header of its own allocation.

The block places no rule on ``req_valid``. It may rise and fall in any cycle, and the request inputs are sampled only when ``req_valid`` is high.

Return ports
------------

The two return ports are identical and independent (N below is 0 or 1). A sector transfers in cycle t when ``retN_valid`` and ``retN_ready`` are both high. The earliest cycle in which a sector for a slot may transfer is the cycle after the request for that slot transferred. A sector transferred in the same cycle as its request finds the slot free and is dropped as a protocol error.

Each port has four staging entries, of which the input register is the first. ``retN_ready`` is registered and falls only when the free entries could not absorb the sectors that may already be on the way. With no bank conflicts it stays high. The first sector after an idle period is taken like any other.

Each port writes at most one waiting sector per cycle, to a macro that the release read of that cycle does not take. Port 1 writes its oldest such sector whose macro port 0 does not write in the same cycle. Port 0 writes its oldest such sector that leaves port 1 one to write, and its oldest such sector when none does.

A sector is checked in the cycle after its transfer. It is accepted when its slot holds a line and the same sector has not been accepted for that line before. A slot holds its line from the cycle after the request's transfer until the cycle in which the line's reads are issued, one cycle after its grant. Everything else is dropped, counted and flagged (see `Protocol errors`_). A dropped sector never writes the data banks.

Sectors may arrive in any order, on either port, and the two sectors of one line may use different ports. The block places no rule on ``retN_valid``.

Release port
------------

A line transfers in cycle t when ``rel_valid`` and ``rel_ready`` are both high. While ``rel_valid`` is high, ``rel_data``, ``rel_requester``, ``rel_txn`` and ``rel_bypass`` are stable and ``rel_valid`` stays high until the transfer, unless ``rst_n`` is asserted or a memory BIST run starts. A new line may follow in the next cycle. The release outputs other than ``rel_valid`` carry no meaning while ``rel_valid`` is low.

``rel_ready`` may change in any cycle and has no effect while ``rel_valid`` is low. Every line is released exactly once.

Header
------

The block stores the request as it was transferred and returns it with the line. The header is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - source
   * - 31
     - bypass
     - ``req_bypass`` as given, whether or not bypass is enabled
   * - 30:25
     - requester
     - ``req_requester``
   * - 24:0
     - txn
     - ``req_txn``

The header macro holds two slots per 64-bit word. The word address is ``slot[7:1]``. An even slot uses bits [31:0] and an odd slot bits [63:32].

Storage and bank hash
---------------------

The line data is held in four banks, each of two single-port macros of 64 words by 256 bits. Half 0 holds sector 0 and half 1 holds sector 1. A slot's bank and word are

* bank = ``slot[1:0] ^ offset[slot[5:2]] ^ {0, slot[6]}``, with ``offset`` = 3, 2, 3, 1, 1, 1, 2, 0, 2, 0, 1, 0, 1, 1, 3, 3 for ``slot[5:2]`` = 0 to 15,
* word = ``slot[7:2]``.

Every slot has its own (bank, word). Each aligned group of four slots covers all four banks, so allocation order spreads consecutive slots over all of them. For any stride from 1 to 16, no four slots in a row at that stride share a bank. Three in a row do at strides 4, 5, 8, 9, 11, 13 and 15 (slots 35, 40 and 45 at stride 5), and pairs do at every stride: 64 of the 256 pairs of slots 5 apart and 112 of those 8 apart share a bank. The return ports' write issue (see `Return ports`_) absorbs these conflicts at the release rate of the channel. The hash matters to a testbench only for building bank conflicts on purpose.

Ordering
--------

Each request is given a stream from the stream map by its requester ID, and a bypass flag equal to ``req_bypass`` while ``CONTROL.bypass_enable`` is set, and 0 otherwise. Both are fixed at allocation.

A line is releasable when both of its sectors have been accepted and written and either it is the oldest unreleased line of its stream or it carries the bypass flag. A bypass line waits for no other line, and no other line waits for it. One line is granted per cycle, the oldest releasable one in allocation order, and only while the output queue has a free entry. A line granted in cycle n can first show ``rel_valid`` in cycle n + 3.

The rules a testbench can check are these:

* lines of one stream leave in allocation order,
* a bypass line leaves once both of its sectors are in, whatever its stream holds,
* lines of different streams leave in no fixed order,
* every line leaves once, with the data of its own two sectors and the header of its own request.

Latency and throughput
----------------------

The table shows a line without contention, meaning both ports' writes issue at once, the line is its stream's oldest or a bypass line, no older line is releasable, the output queue is empty and ``rel_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - last sector of the line transfers on a return port
   * - 1
     - sector in the input register, checked, its write issued to the macro
   * - 2
     - line releasable, grant registered at the end of the cycle
   * - 3
     - data reads of both macros of the bank and the header read issued
   * - 4
     - read data through the bank multiplexer into the output queue
   * - 5
     - ``rel_valid`` high with the line

The release latency is 5 cycles, counted from the transfer cycle of the last sector to the first cycle of ``rel_valid``. The specification's limit is 8 cycles.

A line of the same stream whose predecessor is granted in cycle 2 is granted in cycle 3, so one stream can release a line every cycle.

The block takes one request per cycle, one sector per cycle on each return port and releases one line per cycle, which is 64 bytes at 850 MHz or 54.4 GB/s. The sustained workload must reach at least 51.2 GB/s of released lines.

The output queue holds 4 lines. With ``rel_ready`` low, lines gather in the queue and grants stop when it is full. With ``rel_ready`` held high the queue sustains one line per cycle.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``.

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` set. These stay stable until the host sees ``reg_ack`` high.
#. The block performs the access in the ``clk`` domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from then until ``reg_ack`` falls.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``.

The host may raise ``reg_req`` again only once ``reg_ack`` is low. With ``rst_n`` and ``cfg_rst_n`` released, ``reg_ack`` rises within 10 ``cfg_clk`` cycles of ``reg_req`` rising and falls within 10 cycles of ``reg_req`` falling. For an access raised during a reset, or in flight when one is asserted, ``reg_ack`` rises within 13 ``cfg_clk`` cycles of the later of the release and ``reg_req`` rising, and falls within 13 of the later of the release and ``reg_req`` falling. ``reg_rdata`` carries no meaning after a write.

Every register lives in the ``clk`` domain and is reset by ``rst_n`` only. A write has taken effect in the ``clk`` domain before ``reg_ack`` rises.

Register map
------------

``reg_addr`` is a byte address. Any address not in the table, including one with ``reg_addr[1:0]`` not zero, is unmapped. A read of an unmapped address returns 0, a write to it is ignored, and both are acknowledged. Writes to read-only registers and bits are ignored, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x524F_0106
     - bits [31:8] 0x524F01, bits [7:4] 0, bits [3:0] ``NUM_STREAMS``
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``bypass_enable``
   * - 0x08
     - ``STATUS``
     - W1C, RO
     - 0
     - bit 0 ``map_refused``, bit 1 ``return_to_free_slot``, bit 2 ``duplicate_sector`` (sticky, W1C), bits [24:16] ``occupancy`` (RO)
   * - 0x10 to 0x2C
     - ``STREAM_MAP0`` to ``STREAM_MAP7``
     - RW
     - 0
     - ``STREAM_MAPi`` at 0x10 + 4i, bits [4j+3:4j] hold the stream of requester 8i + j
   * - 0x40
     - ``COUNT_REQUESTS``
     - RO
     - 0
     - requests transferred
   * - 0x44
     - ``COUNT_RELEASES``
     - RO
     - 0
     - lines transferred on the release port
   * - 0x48
     - ``COUNT_FREE_SLOT``
     - RO
     - 0
     - sectors dropped because their slot held no line open for returns
   * - 0x4C
     - ``COUNT_DUPLICATE``
     - RO
     - 0
     - sectors dropped because the same sector had already been accepted

The field behaviour is as follows.

* ``CONTROL.bypass_enable`` decides whether ``req_bypass`` is honoured. It is read at allocation, so a change affects only later requests.
* The ``STATUS`` error bits are set by the events of `Protocol errors`_ and stay set until a write with a 1 in that bit. A write with 0 leaves a bit as it is. When an event and a clearing write meet in one cycle, the bit stays set.
* ``STATUS.occupancy`` is the number of slots in use (0 to 256) when the register is read. It is 0 while a memory BIST run owns the macros.
* A ``STREAM_MAP`` write writes every field whose value is below ``NUM_STREAMS``. A field with a value of ``NUM_STREAMS`` or above keeps its old value, and ``STATUS.map_refused`` is set. A read returns the fields as held.
* The counters are 32 bits, count every event (two in one cycle when both return ports drop a sector) and wrap. A counter read returns its value at some ``clk`` edge during the access, so an increment in the same cycle may or may not be included. An event is counted, and its ``STATUS`` bit set, by the third ``clk`` edge after its transfer.

Test access port
----------------

The TAP follows IEEE 1149.1. Its controller has the standard sixteen states and the standard transitions on ``tms``. ``tms`` and ``tdi`` are sampled on the rising ``tck`` edge. ``tdo`` changes on the falling edge, so the testbench samples it on the next rising edge. Registers shift least significant bit first, from ``tdi`` towards ``tdo``.

``trst_n`` resets the TAP asynchronously to Test-Logic-Reset. It must be released on a falling ``tck`` edge, and the controller honours ``tms`` at the very next rising edge. Test-Logic-Reset is also reached with five rising edges with ``tms`` high. The TAP is not reset by ``rst_n`` or ``cfg_rst_n``.

The instruction register is 4 bits. Test-Logic-Reset loads ``IDCODE``, Capture-IR loads 0001 (bits [1:0] are 01 as the standard requires), and a new instruction takes effect at the falling ``tck`` edge in Update-IR. ``tdo`` is 0 while ``trst_n`` is asserted and, from the falling ``tck`` edge, in every state other than Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 30 30

   * - code
     - instruction
     - length
     - Capture-DR loads
     - Update-DR
   * - 0001
     - ``IDCODE``
     - 32
     - 0x14B5_2001
     - nothing
   * - 1111
     - ``BYPASS``
     - 1
     - 0
     - nothing
   * - 1000
     - ``MBIST_CONTROL``
     - 1
     - running (bit 1 of ``MBIST_STATUS``)
     - a 1 starts a memory BIST run unless this scan captured running 1, a 0 does nothing
   * - 1001
     - ``MBIST_STATUS``
     - 12
     - the status below
     - nothing
   * - any other
     - ``BYPASS``
     - 1
     - 0
     - nothing

``IDCODE`` is version 1 in bits [31:28], part number 0x4B52 in bits [27:12], manufacturer 0 in bits [11:1] and 1 in bit 0.

``MBIST_STATUS`` captures the value {fail[8:0], done, running, pass}. Bit 0 is the first bit out on ``tdo``. A passing run reads 0x005, a run in progress 0x002, and a failing run 0x004 with the fail bits added from bit 3 (0x804 when only the header macro fails).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bit
     - field
     - meaning
   * - 0
     - pass
     - done is 1 and no fail bit is set
   * - 1
     - running
     - a run is in progress: set when it starts, cleared when it completes or when Test-Logic-Reset or ``rst_n`` stops it
   * - 2
     - done
     - the last run completed, cleared when a run starts and by ``rst_n``. Test-Logic-Reset leaves it
   * - 3 to 10
     - fail[0] to fail[7]
     - data macro bank * 2 + half failed (bit 3 is bank 0 half 0, bit 10 is bank 3 half 1)
   * - 11
     - fail[8]
     - header macro failed

The fail bits are read as 0 while done is 0. done and the fail bits come from the ``clk`` domain through a synchronizer, so a status captured fewer than 8 ``tck`` cycles after the Update-DR that started a run may still show the previous run's done and fail bits.

Memory BIST
-----------

One March C- controller in the ``clk`` domain tests all nine macros in parallel, with a solid and a checkerboard background. A run is started by the ``MBIST_CONTROL`` update and ends within 6,000 ``clk`` cycles. The testbench polls ``MBIST_STATUS`` until done is 1.

From the start until done, the run owns the macros. The allocation, ordering, return and release logic are held in their ``rst_n`` state for the whole run, so every line outstanding when the run starts is lost and ``req_ready``, ``ret0_ready``, ``ret1_ready`` and ``rel_valid`` are low. When the run ends, the ports come back exactly as after ``rst_n``, including the drain window. The register port, the registers, the counters and the stream map are not reset by a run, and ``STATUS.occupancy`` reads 0 afterwards.

The run request changes at the falling ``tck`` edge in Update-DR, and the run takes the ports at the third ``clk`` edge after it (2 to 4 ``clk`` cycles, with the synchronizer). A sector transferred in the cycle in which a run takes the ports is lost with the lines and not counted.

A start while a run is in progress is ignored: the ``MBIST_CONTROL`` scan captures running, and its update starts nothing when that was 1. Test-Logic-Reset, reached through ``trst_n`` or through ``tms``, stops a running run, after which running, done and pass read 0. ``rst_n`` also stops a running run, and a start given while ``rst_n`` is asserted is lost. In both cases ``MBIST_STATUS`` then reads 0x000, and the next start runs. Neither reset ever starts a run. Around the release of ``rst_n`` the two synchronizers leave a window: a start whose Update-DR comes 2 or more ``clk`` cycles before the release is lost, one that comes more than 1 cycle after it runs, and one in between may do either.

For the failing case, the testbench's header macro model takes the plusarg ``+hdr_stuck_bit=N`` (N from 0 to 63). With it, bit N of the macro's read data is held at 0 on every read, and a run must end with done 1, pass 0 and only fail[8] set. Without the plusarg the model has no fault. The plusarg corrupts functional header reads too, so a run using it checks only the TAP and memory BIST.

Scan mode
---------

With ``scan_mode`` set and ``scan_en`` low, each macro's read data is replaced on every bit by that macro's test-point bit, the parity of the macro's inputs in the previous cycle. A line released in scan mode therefore carries one repeated bit on ``rel_data[255:0]``, one on ``rel_data[511:256]`` and one on {``rel_bypass``, ``rel_requester``, ``rel_txn``}. ``rst_n`` and ``cfg_rst_n`` bypass their synchronizers in scan mode, so the logic behind each leaves reset at the first edge of its clock after the release, and ``ret0_ready`` and ``ret1_ready`` rise at the first ``clk`` edge after ``rst_n`` rises. The register port works as in functional mode.

Resets
------

Each reset is asserted asynchronously and may fall between edges. The handshake outputs behind it fall at once, in the same simulation time step. Release is synchronized, so the logic behind ``rst_n`` or ``cfg_rst_n`` leaves reset two or three edges of its clock after the reset input rises. Each reset is held for at least 4 cycles of its clock. At power-up all three resets are asserted together with the clocks running.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - effect
     - ports
   * - ``rst_n``
     - Every slot is freed, lines and staged sectors are dropped, the output queue is emptied, the registers, counters and stream map return to their reset values, a running memory BIST run stops. The TAP and the register port's ``cfg_clk`` side are not touched.
     - ``req_ready``, ``ret0_ready``, ``ret1_ready`` and ``rel_valid`` fall at once. ``req_slot`` is 0 from the first ``clk`` edge in reset. ``ret0_ready`` and ``ret1_ready`` rise one cycle after the internal reset ends, and ``req_ready`` after the drain window.
   * - ``cfg_rst_n``
     - The ``cfg_clk`` side of the register handshake returns to idle and the ``clk`` side completes its half. Traffic, registers and counters are not touched.
     - ``reg_ack`` falls at once and stays low while ``cfg_rst_n`` is asserted.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with ``IDCODE`` selected. A scan in progress is abandoned without its update. A running memory BIST run stops, and the ports then come back as at the end of a run. Otherwise traffic, registers and counters are not touched.
     - ``tdo`` is 0.

No port accepts a transfer while the logic behind it is in reset.

Register accesses meet the resets as follows.

* An access whose ``reg_ack`` has risen before ``rst_n`` is asserted completes normally. A read returns the value read before the reset. ``reg_ack`` falls after ``reg_req`` falls, which may wait for the end of ``rst_n``.
* An access that reaches the ``clk`` side while ``rst_n`` is asserted waits for the end of ``rst_n``. A write then lands on top of the reset values and a read returns a value after reset. A read acknowledged during or after the reset returns either the value before the reset or the value after it, never a mixture.
* An access in flight when ``cfg_rst_n`` is asserted is abandoned. A write may or may not have taken effect as a whole, and the host reads the register back to know. The block finishes the ``clk`` side's half before it takes the next access.
* An access whose ``reg_req`` is raised while ``cfg_rst_n`` is asserted, or in the first cycle after it ends, is served once the ``cfg_clk`` side leaves reset.

The first access after each reset ends is served normally.

* After ``rst_n``, the first sector transferred on a return port is checked like any other. It arrives in the drain window, finds every slot free and is dropped and counted. The first request after the drain window takes slot 0.
* After ``cfg_rst_n``, the first register access is served as above.
* After ``trst_n``, the controller honours ``tms`` at the first rising ``tck`` edge after the release, and a Shift-DR reached without an instruction scan reads ``IDCODE``.

Drain window
------------

After the internal reset of ``rst_n`` ends, and after every memory BIST run, ``req_ready`` stays low for a drain window of ``DRAIN_CYCLES`` = 512 ``clk`` cycles. This is longer than the HBM controller's longest return latency, so sectors of requests from before the reset arrive in the window and find every slot free. They are dropped and counted in ``COUNT_FREE_SLOT`` and can never fill a slot that has been taken again. ``ret0_ready`` and ``ret1_ready`` are high during the window.

Counted in rising ``clk`` edges from the release of ``rst_n``, ``req_ready`` rises no earlier than edge 512 and no later than edge 520. After ``rst_n`` and after a memory BIST run alike, ``req_ready`` rises 511 ``clk`` cycles after ``ret0_ready`` and ``ret1_ready``.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one slot, macro, word or register. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two return writes to one macro in one cycle
     - One port writes and the other's sector waits in its staging. Port 0 writes, unless it has another sector that it can write in that cycle and port 1 has no other; then port 0 writes the other sector and port 1 writes to the macro. Both sectors reach the line. The order of the two writes is free, because they are to different slots.
   * - return write and release read on one bank
     - The release reads both macros of the bank and the write waits in its staging. A port may write a later sector for another macro in the meantime.
   * - same slot and sector on both ports in one cycle
     - Port 0's sector is taken and port 1's is dropped as a duplicate. When the slot holds no line open for returns both are dropped as returns to a free slot, and when the sector was already in both are dropped as duplicates.
   * - allocation and grant in one stream in one cycle
     - The new line joins the stream behind the granted one and is released in order. No stream stalls.
   * - header write and header read on one word
     - The two slots of a word share it. The read goes first and the write is held in a two-entry header write queue and issued in a later cycle, in order. ``req_ready`` may be low for one cycle. Both headers are correct.
   * - new request for a slot whose line is being read
     - Cannot happen, because a slot is in use until its data and header reads are issued.
   * - sector transferred in the cycle of its line's grant
     - Both of its sectors are already in, so it is dropped as a duplicate.
   * - stream-map or ``bypass_enable`` write while traffic is in flight
     - Requests transferred before ``reg_req`` rises use the old value and requests transferred after ``reg_ack`` rises use the new one. A request in between uses one of the two, and once one request has used the new value every later one does. A write changes all of its fields at one ``clk`` edge. Lines already allocated keep their stream and bypass flag.
   * - error event and clearing write to its ``STATUS`` bit in one cycle
     - The bit stays set.
   * - counter increment and counter read in one cycle
     - Order free, the read returns the value before or after the increment.
   * - memory BIST start with lines outstanding
     - The lines are lost as under ``rst_n``, and the drain window follows the run.
   * - memory BIST start during a run, or during ``rst_n``
     - Ignored, within the window around the ``rst_n`` release given in `Memory BIST`_.

Protocol errors
---------------

A protocol error never changes a line's data, header or order.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - error
     - outcome
     - flagged in
   * - sector for a slot that holds no line: checked after its line's reads were issued, in the drain window, or transferred in its request's own transfer cycle
     - dropped
     - ``COUNT_FREE_SLOT``, ``STATUS.return_to_free_slot``
   * - second copy of a sector already accepted while the slot still holds its line (on either port in a later cycle, or on port 1 in the cycle port 0 takes it)
     - dropped, the first copy stands
     - ``COUNT_DUPLICATE``, ``STATUS.duplicate_sector``
   * - ``STREAM_MAP`` field of ``NUM_STREAMS`` or above
     - that field keeps its value, the other fields are written
     - ``STATUS.map_refused``
   * - access to an unmapped address
     - read returns 0, write ignored, acknowledged
     - nothing
