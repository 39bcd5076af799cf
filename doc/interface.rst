Cedar-WBM interface specification
=================================

Cedar-WBM is the write-buffer manager of a four-port Fibre Channel target
adapter. This document gives everything that is seen at its ports and
registers. You can verify the block from it alone. The plan, with the
floorplan and clocking, is in the plan document.

Conventions
-----------

Every handshake named valid and ready is standard: a transfer happens on a
``core_clk`` rising edge where both are high, valid never waits for ready,
and data is held stable while valid is high and ready is low. There is no
ready latency.

Port ``P`` is one of 0 to 3. Widths are in bits. Byte counts and relative
offsets (RO) are in bytes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Domain
   * - ``core_clk``
     - 105 MHz
     - everything not listed below
   * - ``rxP_clk``
     - 106.25 MHz
     - receive side of port P
   * - ``ring_clk``
     - 25 MHz
     - register-ring node

All clocks are asynchronous to each other. Each domain has an active-low
reset (``core_rst_n``, ``rxP_rst_n``, ``ring_rst_n``), asserted
asynchronously and released on the second rising edge of its own clock.
``test_mode`` holds every internal reset released, and must be 0 in
functional operation, as must ``scan_en``.

Top-level ports
---------------

MAC receive, west, on ``rxP_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``macP_rx_valid``
     - in
     - 1
     - a frame word is present
   * - ``macP_rx_sof``
     - in
     - 1
     - first word of a frame (header word 0)
   * - ``macP_rx_eof``
     - in
     - 1
     - last word of a frame
   * - ``macP_rx_err``
     - in
     - 1
     - with ``eof``: the frame's CRC was bad; ignored on other words
   * - ``macP_rx_data``
     - in
     - 32
     - frame word, first transmitted byte in bits 31:24
   * - ``macP_credit``
     - out
     - 1
     - one ``rxP_clk`` cycle high returns one receive credit

There is no ready: the MAC sends at most one frame for each credit it holds.
After ``rxP_rst_n`` the MAC holds four credits, and it may start a frame
on the first ``rxP_clk`` edge after the reset ends. Words with ``valid``
low are ignored, so a frame may have gaps. A frame that arrives with every
slot full (the MAC has overrun its credits) is dropped, counted in
NO_CREDIT, and earns no credit.

A frame is six header words followed by one to 512 payload words. The
header words are:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:24
     - Bits 23:0
   * - 0
     - R_CTL
     - D_ID
   * - 1
     - CS_CTL
     - S_ID
   * - 2
     - TYPE
     - F_CTL; bits 1:0 give the fill bytes of the last payload word
   * - 3
     - SEQ_ID
     - DF_CTL in 23:16, SEQ_CNT in 15:0
   * - 4
     - OX_ID in 31:16
     - RX_ID in 15:0
   * - 5
     - parameter: the relative offset RO in bits 31:0
     -

The payload length is four bytes for each payload word, less the fill
bytes. A frame whose end word is one of header words 0 to 4 has its header
cut short. A frame that ends on header word 5 has no payload. A start word
inside an unfinished frame ends that frame, which is dropped without being
counted. Payload byte ``k`` is byte ``3 - k % 4`` of payload word ``k / 4``,
counting bytes from bit 0. R_CTL, D_ID, CS_CTL, TYPE, SEQ_ID, DF_CTL and
SEQ_CNT are not checked.

Transfer-ready, west, on ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``macP_xrdy_valid``
     - out
     - 1
     - an XFER_RDY word is present
   * - ``macP_xrdy_last``
     - out
     - 1
     - last word of the XFER_RDY frame
   * - ``macP_xrdy_data``
     - out
     - 32
     - frame word
   * - ``macP_xrdy_ready``
     - in
     - 1
     - the MAC takes the word

An XFER_RDY frame is nine words, the last with ``last`` set:

.. list-table::
   :header-rows: 1

   * - Word
     - Value
   * - 0
     - ``{8'h05, S_ID of the command}``
   * - 1
     - ``{8'h00, PORT_ID register}``
   * - 2
     - ``{8'h08, 24'h890000}``
   * - 3
     - ``{2'b00, RX_ID[5:0], 24'h000000}`` (SEQ_ID is the RX_ID)
   * - 4
     - ``{OX_ID, 10'b0, RX_ID[5:0]}``
   * - 5
     - ``32'h00000000``
   * - 6
     - burst relative offset, zero-extended
   * - 7
     - burst length in bytes, zero-extended
   * - 8
     - ``32'h00000000``

Buffer write, east, on ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``bwP_valid``
     - out
     - 1
     - a write beat is present
   * - ``bwP_last``
     - out
     - 1
     - last beat of a frame
   * - ``bwP_addr``
     - out
     - 25
     - 64-bit word address in the 256 MB buffer
   * - ``bwP_be``
     - out
     - 8
     - byte enables, bit ``i`` for byte lane ``i``
   * - ``bwP_data``
     - out
     - 64
     - byte lane ``i`` is bits ``8i+7:8i``, at byte address ``8*addr + i``
   * - ``bwP_ready``
     - in
     - 1
     - the buffer controller takes the beat

A frame that lands writes its payload to the buffer bytes given by its
pages and RO, as consecutive beats of one frame. Payload byte ``k`` goes to
byte ``(RO + k) % 4096`` of the page that the exchange's page map gives for
relative offset ``RO + k``. ``bwP_addr`` is ``{BUF_BASE[3:0], page[11:0],
word[8:0]}``, where ``word`` is the 64-bit word in the 4 KB page. The first
and last beats have byte enables only for payload bytes, and every other
beat has all eight. Consecutive beats of a frame go to consecutive
addresses, except where the frame crosses into its second page, whose first
beat is word 0. The last beat of a frame has ``last`` set.

A flushed landing (see resets) ends with a single beat that has ``last``
set and ``be`` zero, the address of the beat before it and data 0. No
other beat has ``be`` zero. While ``bwP_valid`` is low, ``bwP_addr`` and
``bwP_data`` are undefined and may change in any cycle.

Command and reports, north, on ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - handshake
   * - ``cmd_op``
     - in
     - 2
     - 0 write, 1 abort; others are rejected
   * - ``cmd_port``
     - in
     - 2
     - the port
   * - ``cmd_oxid``
     - in
     - 16
     - OX_ID of the write (also with abort)
   * - ``cmd_sid``
     - in
     - 24
     - S_ID of the initiator (also with abort)
   * - ``cmd_len``
     - in
     - 24
     - total length in bytes, 1 or more
   * - ``cmd_quota``
     - in
     - 4
     - page quota, 1 to 15
   * - ``cmd_rxid``
     - in
     - 6
     - with abort: the exchange to end
   * - ``cmd_rsp_valid``, ``cmd_rsp_ready``
     - out, in
     - 1, 1
     - handshake
   * - ``cmd_rsp_port``
     - out
     - 2
     - the port that reports
   * - ``cmd_rsp_kind``
     - out
     - 3
     - see below
   * - ``cmd_rsp_oxid``
     - out
     - 16
     - OX_ID of the exchange
   * - ``cmd_rsp_rxid``
     - out
     - 6
     - RX_ID (exchange index)
   * - ``cmd_rsp_page``
     - out
     - 12
     - buffer page
   * - ``cmd_rsp_index``
     - out
     - 12
     - the page's place in the transfer, RO / 4096
   * - ``cmd_rsp_bytes``
     - out
     - 13
     - bytes of the transfer in that page, 1 to 4096

.. list-table:: Report kinds
   :header-rows: 1

   * - Kind
     - Name
     - Fields that are valid
   * - 0
     - ACCEPT: a write command took exchange RX_ID
     - oxid, rxid
   * - 1
     - REJECT: a command was refused
     - oxid, rxid (the command's OX_ID, and its ``cmd_rxid`` for an abort
       or 0 otherwise)
   * - 2
     - PAGE: a page of the transfer is filled
     - oxid, rxid, page, index, bytes
   * - 3
     - DONE: every byte of the transfer has landed
     - oxid, rxid
   * - 4
     - ABORT_PAGE: a page of an aborted exchange is handed back
     - oxid, rxid, page, index (bytes is 0)
   * - 5
     - ABORT_DONE: the aborted exchange has ended, its index is free
     - oxid, rxid

Fields that a kind does not use are 0.

Page release, north, on ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rel_valid``, ``rel_ready``
     - in, out
     - 1, 1
     - handshake
   * - ``rel_port``
     - in
     - 2
     - the port that held the page
   * - ``rel_page``
     - in
     - 12
     - the page

The flash back end releases each page that was reported in PAGE or
ABORT_PAGE, once.

Register ring, north, on ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``, ``ring_out_valid``
     - in, out
     - 1
     - a ring word is present
   * - ``ring_in_sop``, ``ring_out_sop``
     - in, out
     - 1
     - first word of a packet
   * - ``ring_in_data``, ``ring_out_data``
     - in, out
     - 32
     - ring word

A packet is two consecutive words. The header word is ``{op[3:0],
status[3:0], node[7:0], addr[15:0]}`` and the second word is the data.
``op`` is 1 for a read request, 2 for a write request, and 9 or 10 for
their responses. ``status`` is 0 for success, 1 for an error (an unmapped
address, or a reset during the access) and 2 for busy. A request's status
field is ignored. This node's address is ``8'h21``. ``addr[10:8]`` selects
port 0 to 3 (0 to 3) or the top (4), and ``addr[7:0]`` the register. An
address with ``addr[15:11]`` not zero, or a block above 4, is answered with
status 1. A register that is not listed reads 0 with status 0.

Packets for other nodes, and responses, pass through unchanged. A request
for this node is taken off the ring and answered later with a response
packet that carries the node, the request's address, op plus 8 and the
status. Its data word is the read data for a successful read, and 0 for a
write and for every error or busy answer. The response is sent in a cycle
in which no word is being forwarded, and forwarded traffic may be delayed
by one cycle behind it. A request that arrives while another is in
progress is answered at once with status 2. So is a request whose header
comes in the cycle in which the previous request's data word was due. A
packet for this node with another op passes through unchanged, and a
request whose data word does not follow in the next cycle is dropped
without an answer.

Read-return bus, on ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rr_in_data[127:0]`` and ``rr_in_ctl[15:0]`` enter at the south edge and
leave as ``rr_out_data`` and ``rr_out_ctl`` at the north edge exactly two
``core_clk`` cycles later, unchanged. ``rr_out_ctl`` is 0 while
``core_rst_n`` is asserted.

Test
~~~~

``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains
0 to 3 are the core chains, 4 to 7 the receive chains of ports 0 to 3, and
8 the ring chain.

Partition ports
---------------

The partition ``wbm_port`` has the west ports without the port number
(``rx_clk``, ``rx_rst_n``, ``mac_rx_*``, ``mac_credit``, ``mac_xrdy_*``)
and the east ports ``core_clk``, ``core_rst_n`` and ``bw_*``. Its other
ports, all on ``core_clk``, are:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - command for this port; ``cmd_ready`` is registered and may be low
       while the partition is busy
   * - ``cmd_op``, ``cmd_oxid``, ``cmd_sid``, ``cmd_len``, ``cmd_quota``,
       ``cmd_rxid``
     - in
     - 2, 16, 24, 24, 4, 6
     - as at the top
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - report handshake
   * - ``rsp_kind``, ``rsp_oxid``, ``rsp_rxid``, ``rsp_page``,
       ``rsp_index``, ``rsp_bytes``
     - out
     - 3, 16, 6, 12, 12, 13
     - as at the top
   * - ``alloc_req``
     - out
     - 1
     - a page request is pending; held until its last grant
   * - ``alloc_count``
     - out
     - 4
     - pages asked for, 1 to 8, stable while ``alloc_req`` is high
   * - ``alloc_gnt_valid``
     - in
     - 1
     - one granted page in this cycle
   * - ``alloc_gnt_page``
     - in
     - 12
     - the page
   * - ``alloc_gnt_last``
     - in
     - 1
     - the last page of this grant
   * - ``infl_valid``
     - out
     - 4
     - entry is in use
   * - ``infl_page``
     - out
     - 48
     - entry ``i`` is bits ``12i+11:12i``
   * - ``reg_valid``
     - in
     - 1
     - register access, one cycle
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 8, 32
     - access
   * - ``reg_ack``
     - out
     - 1
     - access done, one cycle, a fixed number of cycles after ``reg_valid``
   * - ``reg_rdata``
     - out
     - 32
     - read data with ``reg_ack``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chains 0 to 3 on ``core_clk``, chain 4 on ``rx_clk``

The partition itself still answers a write with ``cmd_quota`` over 8 with
REJECT. The top loads 8 into the partition's ``cmd_quota`` for a quota of 9
to 15, so a partition in the top never sees one.

A grant is one to ``alloc_count`` pages on consecutive cycles, the last with
``alloc_gnt_last``. ``alloc_req`` falls in the cycle after the last grant
is seen and stays low for at least one cycle.

Registers
---------

Unlisted addresses inside blocks 0 to 4 read 0 and ignore writes. Bits
above a register's width read 0. Counters are 16 bits, wrap, and read
zero-extended. Every register is reset by ``core_rst_n``, except
where noted. Change BUF_BASE and PORT_ID only while the port's ACTIVE is 0
and no frame of it is landing.

.. list-table:: Port registers (block 0 to 3)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - PORT_ID
     - RW
     - 0
     - 24-bit FC address of the port, sent as S_ID in XFER_RDY
   * - 0x01
     - BUF_BASE
     - RW
     - 0
     - 4 bits: ``bwP_addr[24:21]``
   * - 0x02
     - ACTIVE
     - RO
     - 0
     - exchanges in use
   * - 0x03
     - SCRATCH
     - RW
     - 0
     - 32 bits
   * - 0x10
     - LANDED
     - RO
     - 0
     - frames landed
   * - 0x11
     - BAD_FRAME
     - RO
     - 0
     - frames dropped for a bad CRC or a header cut short
   * - 0x12
     - BAD_RXID
     - RO
     - 0
     - frames dropped for an RX_ID that names no active exchange
   * - 0x13
     - BAD_ID
     - RO
     - 0
     - frames dropped for a wrong S_ID or OX_ID
   * - 0x14
     - BAD_RANGE
     - RO
     - 0
     - frames dropped for an offset or end outside the burst
   * - 0x15
     - OVERSIZE
     - RO
     - 0
     - frames dropped for a payload over 2048 bytes
   * - 0x16
     - NO_CREDIT
     - RO
     - 0 on ``rx_rst_n``
     - frames dropped because every slot was full
   * - 0x17
     - CLOSED_DROP
     - RO
     - 0 on ``rx_rst_n``
     - arriving frames dropped while the core side was in reset or flushing
   * - 0x18
     - REJECTS
     - RO
     - 0
     - commands answered with REJECT (section Write command); a write with
       quota 9 to 15 is served and not counted

.. list-table:: Top registers (block 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00 to 0x03
     - PAGE_LIMIT0 to 3
     - RW
     - 1024
     - 13 bits: most pages the port may hold
   * - 0x04 to 0x07
     - HELD0 to 3
     - RO
     - 0
     - pages the port holds
   * - 0x08
     - FREE
     - RO
     - 4096
     - pages on the free list
   * - 0x09
     - REL_DROPPED
     - RO
     - 0
     - releases dropped
   * - 0x0A
     - REL_PARKED
     - RO
     - 0
     - releases parked behind an in-flight placement
   * - 0x0B
     - SCRATCH
     - RW
     - 0
     - 32 bits

Normal operation
----------------

Write command
~~~~~~~~~~~~~

A write command for port P takes the lowest free exchange index below
``EXCHANGES`` (16) as its RX_ID and is answered with ACCEPT. A write with
``cmd_quota`` 9 to 15 is accepted and served exactly as one with quota 8,
the most pages that an exchange's page map holds. A write with ``cmd_len``
0, ``cmd_quota`` 0, or no free index is answered with REJECT. Every
rejected command (write, abort or unknown op) is counted in REJECTS. The
exchange then asks for its first burst. An exchange counts in ACTIVE from
its ACCEPT until its DONE or ABORT_DONE.

Bursts
~~~~~~

A burst starts at the relative offset where the previous one ended (0 for
the first), which is always a multiple of 4096. The exchange asks for
``n = min(quota, 8, ceil(remaining / 4096))`` pages. The top grants ``g``
pages: the least of ``n``, the pages on the free list, and the port's
PAGE_LIMIT less its HELD count, taken when it sizes the grant. The burst
length is ``min(4096 g, remaining)``. Its pages are written into the
exchange's page map at page slots ``(RO / 4096) % 8`` and the next ones,
and one XFER_RDY frame is then sent for the burst. A grant is never of
zero pages: while the free list is empty or the port is at its PAGE_LIMIT,
the request waits. Requests of the exchanges of one port are served one at
a time, in the order in which they became pending, the lower index first
on a tie.

Landing
~~~~~~~

A frame is accepted for landing when all of the following hold, checked in
this order, and dropped and counted under the first that fails:

#. its CRC was good and its header was complete (BAD_FRAME);
#. its payload is at most 512 words (OVERSIZE);
#. its RX_ID is below ``EXCHANGES`` and names an exchange that is active
   and not being aborted (BAD_RXID);
#. its S_ID and OX_ID are those of that exchange's command (BAD_ID);
#. its payload length is not 0, RO is at least the burst's start, and RO
   plus the payload length is at most the burst's end (BAD_RANGE).

A frame that lands writes its payload as described under buffer write and
is counted in LANDED. Frames of one port land in the order in which they
arrived. A dropped frame writes nothing. Each frame, landed or dropped,
frees its slot, and one credit is returned for it on ``macP_credit``.

When every byte of a burst has landed, the exchange reports each page of
the burst with PAGE, in page order. If bytes remain, it asks for the next
burst. Otherwise it reports DONE, and its index is free again. The burst's
range is closed as it completes, so a repeated frame of a finished burst
is dropped (BAD_RANGE). When several exchanges of a port complete bursts
at once, the lower index reports first. A duplicate frame that lands
after DONE is not guarded against, and can count towards the next
exchange on that index. Each frame of a burst must arrive once: a repeat
while the burst is open counts its bytes again, so the burst can complete
before every byte has landed.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Header latency is counted from the later of two ``core_clk`` edges: the
first after the frame's end word is sampled at the MAC input, and the one
after the previous frame's last buffer write is accepted. It ends at the
edge that presents the frame's first buffer write, and is at most 12
cycles. Landing time is counted from the same edge to the acceptance of
the frame's last buffer write with ``bwP_ready`` held high, and is at most
280 cycles for a 2048-byte payload.

Release
~~~~~~~

A release puts the page back on the free list and takes one from the
port's held count. A parked release takes one from the held count when it
is parked, and a dropped release changes nothing. The top takes one
release in every cycle. A release whose page is in the port's ``infl_*``
entries is parked in a one-entry register for that port, counted in
REL_PARKED, and pushed when the page leaves ``infl_*``. A release is
dropped and counted in REL_DROPPED when the port's held count is 0, or
when it would be parked and the port's park register is already occupied.

Abort
~~~~~

An abort names the port and RX_ID, and carries the OX_ID and S_ID of the
write that it ends. An abort of an index that is not active, or is already
being aborted, or whose exchange has another OX_ID or S_ID, is answered
with REJECT. The identity check keeps an abort that was sent before its
exchange's DONE was seen from ending the next exchange that took the same
index. Otherwise no
new frame of the exchange is accepted from then on (they count under
BAD_RXID). The exchange waits until every slot that was occupied at the
abort has been translated, every frame of it that was already accepted has
landed, and any grant in progress has ended. It then reports every page
that it holds with ABORT_PAGE, reports ABORT_DONE, and frees its index.
An abort that meets a page request already raised on ``alloc_req`` waits
for the grant, because a raised request cannot be withdrawn, and the
granted pages come back as ABORT_PAGE with no XFER_RDY sent. A request
still queued in the partition behind another exchange's is withdrawn, and
the abort then ends with ABORT_DONE and no ABORT_PAGE for that burst. An
XFER_RDY already being sent is finished, with its last word taken by the
MAC, before ABORT_DONE. If a completed
burst is waiting to be reported when the abort arrives, its pages are
reported with PAGE first. If that was the last burst, the abort is then
rejected, and otherwise it ends with ABORT_DONE, after ABORT_PAGE for the
next burst's pages if that burst was granted before the abort was taken.

In-flight pages
~~~~~~~~~~~~~~~

A page is listed in the partition's ``infl_*`` entries from the cycle in
which translation accepts a frame that writes to it until that frame's last
beat is accepted, or its landing is flushed. A frame that crosses a page
lists both of its pages. Two frames (the one landing and the next one,
already translated) can be listed at once, so four entries are enough. A
page's PAGE or ABORT_PAGE report leaves the partition only after the page
has left ``infl_*``.

Resets
------

No port accepts a transfer while the logic behind it is in reset:
``cmd_ready``, ``rel_ready``, ``macP_credit`` and every valid output stay
low.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n``
     - Ends every exchange and empties every report, grant and release in
       flight. The free list is reloaded with all 4,096 pages, and
       ``rel_ready`` stays low until the reload is done (512 cycles). The
       reload puts page ``i`` at entry ``i``, so the first grants after a reset
       are pages 0, 1, 2 and so on, and the list is first in, first out. The
       flash back end shares this reset and drops, without releasing, every
       page that it was given before it. Each receive side frees its
       occupied slots, whose frames are not counted, and drops arriving
       frames (CLOSED_DROP). It owes one credit for each freed slot and for
       each frame that arrived with a credit and was dropped, and returns
       them once the core side is out of reset, so that the MAC again
       holds four. Credits for slots freed just before a core reset or as
       it begins can still be returned up to the fourth ``rxP_clk`` edge
       after ``core_rst_n`` falls (the fifth when the synchronizer's first
       stage goes metastable), because the receive side sees the reset
       through a synchronizer.
   * - ``rxP_rst_n``
     - Resets the receive side of port P. The MAC starts again with four
       credits, and no credit is returned for the slots that are flushed.
       The core side flushes the port as described below. Exchanges keep
       their state, so their bursts stay incomplete until an abort ends
       them. The receive side drops arriving frames (CLOSED_DROP) until the
       core side has flushed, and returns a credit for each that arrived
       with one, so that the MAC again holds four. NO_CREDIT and
       CLOSED_DROP read their old count until the core side sees the
       reset, up to the fourth ``core_clk`` edge after ``rxP_rst_n`` falls,
       then 0 until the flush ends, and then the frames dropped since the
       reset.
   * - ``ring_rst_n``
     - Leaves ``ring_out_*`` idle. A register access in flight is ended
       without an answer. Its request crosses to ``core_clk`` through a
       synchronizer, so a write whose request had reached the core side
       before the reset is carried out, and one whose request had not is
       dropped. Either outcome can follow a reset in the cycles after the
       request's data word.
   * - ``core_rst_n`` during a register access
     - The ring node answers the pending access with status 1 (error).
       Requests are answered with status 2 (busy) from the assertion of
       ``core_rst_n`` until 31 ``core_clk`` cycles after its release, and
       until both sides of the crossing are idle again, which is about 8
       ``ring_clk`` cycles in all. This holds after every core reset, with
       or without an access in progress. The next access then works.

Receive reset on the core side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side sees ``rxP_rst_n`` through a two-stage synchronizer. Its
flush cycle is the ``core_clk`` cycle that begins at the second rising edge
of ``core_clk`` after ``rxP_rst_n`` falls, or at the third when the first
stage goes metastable. The core side reads no frame-store word from the
flush cycle on, and words read before it reach the buffer write port only
as beats of the landing that the flush cycle keeps.

The beat on ``bwP_*`` in the flush cycle decides the outcome:

.. list-table::
   :header-rows: 1

   * - In the flush cycle
     - Outcome
   * - The last beat of a frame is presented
     - The frame lands. The beat stays presented until ``bwP_ready`` takes
       it, and no flush beat follows.
   * - Another beat of a frame is presented, or a landing has had beats
       taken and presents none
     - After that beat is taken, the landing ends with one flush beat.
   * - No landing has started
     - Nothing more is presented for the frames that were waiting.

A presented beat is never withdrawn or changed, whatever ``bwP_ready`` does
and however long the flush lasts. Frames that translation accepted but did
not start, and frames waiting in slots, are discarded without a report or a
count. Their bursts, like that of a flushed landing, stay incomplete until
an abort ends them. A frame whose last beat was taken before the flush cycle
has landed.

The flush ends once the receive side is out of reset and both sides have
exchanged the flush handshake. A frame that translation accepts after that
goes behind the flush beat. Its first beat is presented in the cycle after
``bwP_ready`` takes the flush beat, if its frame-store words have been read
by then.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input is sampled from the first rising edge of its clock after its
reset ends.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - A frame that starts on the first ``rxP_clk`` edge after
       ``rxP_rst_n`` rises
     - The receive side takes its words and drops it as CLOSED_DROP, with
       its credit returned, because the core side's flush has not ended.
       Frames that start 40 ``rxP_clk`` cycles or more after the release
       are accepted.
   * - A frame that starts on the first ``rxP_clk`` edge after
       ``core_rst_n`` rises
     - It is dropped as CLOSED_DROP or accepted, depending on where the
       core side's flush of the reset stands. Frames that start 40
       ``core_clk`` cycles or more after the release are accepted.
   * - A command presented on the first ``core_clk`` edge after
       ``core_rst_n`` rises
     - It waits for ``cmd_ready`` and is taken once the core side is out
       of reset. A write is answered with ACCEPT, and its first XFER_RDY
       follows once the free list has been reloaded.
   * - A ring request whose header is sampled on the first ``ring_clk``
       edge after ``ring_rst_n`` rises
     - It is carried out and answered normally, if ``ring_rst_n`` was held
       for at least two ``ring_clk`` cycles.
   * - A ring request whose header is sampled on the first ``ring_clk``
       edge after ``core_rst_n`` rises
     - It is answered with status 2 (busy), as every request is until 31
       ``core_clk`` cycles after the release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A release of a page that a frame of the same port is placing
     - The release is parked and pushed once the page leaves ``infl_*``.
   * - A grant's page-map write and a translation read in one cycle
     - The read goes first. Grants are buffered in the partition, so no
       page is lost.
   * - Grants for several ports
     - Round-robin, starting after the port last served. One grant is
       given at a time.
   * - Commands for two ports
     - Taken one at a time in the order of the ``cmd_*`` handshake. The
       top takes at most one command every two cycles, and a partition
       one every three to seven.
   * - An abort and a completed burst of the same exchange
     - The burst's PAGE reports go first (see Abort).
   * - Reports of several ports
     - Merged round-robin. The order between ports is free, and the order
       within a port is kept.
   * - Reports held back on ``cmd_rsp_*``
     - Frames of open bursts still land; the reports wait in order.
   * - An exchange waiting for ``macP_xrdy_ready`` or ``bwP_ready``
     - Commands for every port are still taken and answered. Only that
       port's next XFER_RDY, and the end of an abort that waits for the
       MAC or for its frames to land, wait.
   * - An abort and a frame of that exchange
     - A frame accepted before the abort lands; one accepted after it is
       dropped (BAD_RXID).
   * - A release and a grant on the free list in one cycle
     - Both are served. A page released into an empty list can be granted
       from the next cycle on, never in the cycle of its release.
