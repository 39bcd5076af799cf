Cedar-WBM plan
==============

Cedar-WBM manages the write buffer of a four-port Fibre Channel target
adapter. For each FCP write from the command processor it sizes a
transfer-ready from the free buffer pages and the exchange's page quota.
The data frames that follow are placed by relative offset (RO) into 4 KB
buffer pages through the exchange's page map, and a receive credit goes
back to the port's MAC as each frame leaves its slot. The flash back end
later releases the pages, and they return to a free list of 4,096 pages.

The block is built in IHP SG13G2 at 105 MHz as a top level and one port
partition, which is hardened once and placed four times. This document is
the specification of both levels, with the floorplan and clocking. What is
seen at the ports and registers is given in the interface specification,
and you should take the ports, fields, registers and ordering rules from
there.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Targets
   * - top
     - ``cedar_wbm``
     - the die
     - ``signoff/cedar_wbm.limits.toml``
   * - port partition
     - ``wbm_port``
     - ``u_port0`` to ``u_port3``
     - ``signoff/wbm_port.limits.toml``

Port P of the interface is served by ``u_portP``, and port 0 is placed
northmost.

The number of concurrent exchanges per port is ``EXCHANGES`` in the package
``wbm_pkg``. The plan was 32, with any value from 16 to 64 accepted after
trial synthesis. The first synthesis gave 20,556 logic cells per partition
at 32, against the estimate of 16,000, and 16,345 at 16 (31,459 at 64), so
``EXCHANGES`` is 16. Change it in the package only and not at an instance, because
the four copies of a hardened partition share one netlist. The context and
page-map memories are sized for 64 exchanges (RX_ID has 6 bits), so a
change of ``EXCHANGES`` moves only the per-exchange registers and their
multiplexers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``core_clk``
     - 105 MHz
     - 9.524 ns
     - all logic not listed below
   * - ``rx0_clk`` to ``rx3_clk`` (partition pin ``rx_clk``)
     - 106.25 MHz
     - 9.412 ns
     - receive side of one port
   * - ``ring_clk``
     - 25 MHz
     - 40 ns
     - register-ring node

The six clocks are asynchronous to each other. Timing is signed off at the
slow corner (1.08 V, 125 C) with maximum RC and 5% OCV, and hold is also
checked at the fast corner. Uncertainty is 0.3 ns for setup and 50 ps for
hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en`` and ``test_mode``
   * - ``func``
     - as in the table above
     - 0
   * - ``shift``
     - every clock at 20 MHz (50 ns)
     - 1

No capture mode is timed on its own.

Each domain has an active-low reset (``core_rst_n``, ``rx0_rst_n`` to
``rx3_rst_n`` and ``ring_rst_n``, at the partition ``core_rst_n`` and
``rx_rst_n``). It is asserted asynchronously and released through a
two-stage synchronizer in its domain. ``test_mode`` holds the internal
resets released during shift. A reset of one domain alone drops what that
domain holds, and no port accepts a transfer while the logic behind it is
in reset. The outcome at the ports is given in the interface
specification, section Resets. The mechanisms behind it are these.

.. list-table::
   :header-rows: 1

   * - Reset
     - Mechanism
   * - ``rxP_rst_n`` alone
     - The frame-store crossing is flushed in both directions. The receive
       side raises its in-reset flag and holds it until the core side's
       flushed flag comes back. The core side stops reading the frame
       store, ends a landing that has started with one beat that has
       ``bw_last`` set and no byte enables, and sets its read pointer to
       the synchronized write pointer. The MAC restarts with four credits,
       and no credit is returned for the flushed slots.
   * - ``core_rst_n`` alone
     - The core side holds its in-reset flag until the receive side has
       flushed. In its first two ``core_clk`` cycles the flush frees the
       slots that translation had taken. The receive side sees the reset through
       a synchronizer, so credits for slots freed just before the reset or
       as it begins can still come up to the fourth ``rxP_clk`` edge after
       ``core_rst_n`` falls (the fifth when the synchronizer's first stage
       goes metastable). The receive side then frees each occupied slot
       and owes one credit for it and for each credited frame that arrives
       and is dropped during the reset. It returns them after the reset,
       so the MAC again holds four. Every page outside the free list is
       invalidated and the free list reloads all 4,096 pages. The flash
       back end shares the reset and drops its pages without releasing
       them.
   * - ``ring_rst_n`` alone
     - ``ring_out_*`` stays idle, and an access in flight is ended on the
       core side without a write.
   * - ``core_rst_n`` during a ring access
     - A core in-reset flag, synchronized to ``ring_clk``, lets the ring
       node answer the pending access with an error status and then answer
       busy until both sides of the crossing are idle.

In all of these cases the Gray pointers of the frame store move one step
at a time and do not jump to a reset value, which keeps the partner's
count right. Each pointer is one register, decoded where its binary value
is compared, and moves only on step and clear requests held for one cycle
in flops without a reset, so that a reset's assertion never changes its
input near a clock edge. The receive side's drop counts cross the same
way. Their Gray registers keep their value through a receive reset and
take the counts since the reset during the flush handshake, one cycle
before the receive side drops its in-reset flag, and the core side reads
0 while it sees that flag. Held-page counts stop at zero.

Units
-----

.. list-table:: Port partition ``wbm_port``
   :header-rows: 1

   * - Unit
     - Contents
   * - receive side (``rx_clk``)
     - input registers, header parser, slot write control, slot
       descriptors, credit return
   * - frame store
     - two two-port 1024x32 memories, even words in one and odd words in
       the other
   * - exchange table
     - per-exchange state in registers, context memory, command intake,
       completion reports
   * - translation
     - RX_ID lookup and checks, page-map access, buffer address
   * - write path
     - frame-store reads, byte aligner, skid buffer, ``bw_*`` port
   * - transfer-ready builder
     - XFER_RDY header and payload words on ``mac_xrdy_*``
   * - port registers
     - configuration and counters behind the register bus

.. list-table:: Top ``cedar_wbm``
   :header-rows: 1

   * - Unit
     - Contents
   * - page allocator
     - free list of 4,096 pages with head prefetch and tail
       write-combining
   * - quota arbiter
     - per-port page limits and held-page counts, round-robin grants
   * - page-release queue
     - release FIFO, in-flight check in one cycle, push to the free list
   * - register-ring node
     - ring protocol on ``ring_clk``, request and acknowledge crossing to
       ``core_clk``, register bus to each partition
   * - command dispatch
     - command bus to the partitions, merge of their reports onto
       ``cmd_rsp_*``
   * - read-return stages
     - the adapter's two register stages for the 144-bit read-return bus

SRAMs, clock gates and synchronizers are instantiated through wrapper
modules (``wbm_sram_*``, ``wbm_clock_gate``, ``wbm_sync`` and
``wbm_reset_sync``). Clock gates sit on the per-exchange registers, the
slot descriptors and the counters, with ``scan_en`` on the gate's test
pin.

Size of each level
------------------

The plan estimated 16,000 cells for the partition and 13,000 for the top.
Synthesis of the frozen RTL gives 17,181 cells for the partition and 6,453
for the top, 75,177 in all with four partitions, so the top is about half
the size planned (runs 11 counted the same 6,453). The locked ceilings
(32,000 cells for the partition and 26,000 for the top) do not change. The table below gives the cells of each unit after synthesis and in
the final layout, where clock trees, port buffers, repair buffers and scan
stitching have been added.

.. include:: unit_cells.rst

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - frame store
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 2 per partition
     - port A writes on ``rx_clk``, port B reads on ``core_clk``, address
       {slot, word[8:1]}
   * - exchange contexts
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1 per partition
     - 4 words for each of 64 exchanges
   * - page maps
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1 per partition
     - entry {valid, page[11:0]} at {exchange, RO[14:12]}
   * - free list
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2 at the top
     - four 16-bit entries per word, circular, banked by word address

That makes 16 memories in the partitions and 2 at the top. The frame store
has no collision logic. A slot is read only after its frame is complete
and written only after its release has crossed back to ``rx_clk``, so one
address is never read and written in the same cycle. ``A_DLY`` and
``B_DLY`` are tied to 1 on all macros.

Read margins
~~~~~~~~~~~~

The clock-to-output of each macro below is the data output's delay in the
kit's slow Liberty view (1.08 V, 125 C) at a 62 ps clock transition and a
5 fF load, which is a flop placed at the pin. The smallest entries of the
same tables are 7.41, 5.13, 6.25 and 6.42 ns. The late derate of 5% is
applied to the clock-to-output. The setup time is that of the scan flop
``sg13g2_sdfrbpq_1`` at the same corner (0.34 ns).

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to output
     - With 5% derate
     - Left of 9.524 ns after 0.3 ns uncertainty
     - Left after flop setup
   * - 2P 1024x32 (frame store)
     - 7.45 ns
     - 7.82 ns
     - 1.41 ns
     - 1.07 ns
   * - 1P 256x32 (contexts)
     - 5.17 ns
     - 5.42 ns
     - 3.80 ns
     - 3.46 ns
   * - 1P 512x16 (page maps)
     - 6.28 ns
     - 6.59 ns
     - 2.63 ns
     - 2.29 ns
   * - 1P 512x64 (free list)
     - 6.45 ns
     - 6.77 ns
     - 2.45 ns
     - 2.11 ns

The frame store leaves about 1 ns, so its outputs go straight into flops
placed at its pins. The other memories allow at most one small gate level
before their capture flops, because the rest of the margin is needed for
the wire from the pin and the clock skew to the macro.

Data flow
---------

The sequence below is normal operation. The rules at each step are in the
interface specification, sections Write command, Bursts, Landing, Release
and Abort.

#. A write command arrives on ``cmd_*``, and the top forwards it on a
   shared bus to the addressed partition.
#. The partition takes the lowest free exchange index, which becomes the
   RX_ID, writes the exchange's four context words and asks the quota
   arbiter for pages.
#. The quota arbiter grants pages round-robin over the ports and within
   each port's limit, and the allocator pops them from the free list. The
   partition writes them into the page map and the transfer-ready builder
   sends the XFER_RDY frame. Every burst starts on a 4 KB boundary of RO,
   so the page slot is RO[14:12] and the page offset RO[11:0].
#. A data frame arrives on ``mac_rx_*`` at one word per ``rx_clk`` cycle.
   The header parser decodes the six header words into a slot descriptor
   as they pass, and the payload goes into one of four 2 KB slots. The
   header is not stored in the slot.
#. One ``rx_clk`` cycle after the end word, with the descriptor complete,
   the slot's write pointer moves and crosses to ``core_clk`` in Gray code
   through a two-stage synchronizer. Landing is store-and-forward, so no
   byte of a dropped frame reaches the buffer.
#. Translation looks up the exchange in registers and reads one page-map
   entry, or two if the frame crosses a page. Its reads have priority on
   the page map's single port over grant writes and report reads. The
   frame-store reads and the byte shift (RO[2:0]) need only the slot and
   the offset, so they start in the lookup's cycle. The next frame is
   translated while the current one lands, and back-to-back frames leave
   no gap on ``bw_*``.
#. The slot is freed when its last word has been read, and its credit is
   returned on ``mac_credit``. When a burst has landed, each filled page
   is reported on ``cmd_rsp_*`` and the next burst is requested. Each
   release on ``rel_*`` is checked against the port's in-flight pages in
   one cycle and pushed onto the free list.

Latency and throughput
----------------------

Header latency and landing time are defined in the interface
specification, section Latency and throughput. Both are counted from the
later of the first ``core_clk`` edge after the end word is sampled and the
edge after the previous frame's last write is accepted. The header chain
is the following.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - write pointer moves, one ``rx_clk`` cycle after the end word
     - 1
   * - synchronizer, with up to one cycle of phase
     - 3
   * - lookup and checks, page-map read, capture, buffer address (the
       frame-store read and alignment run beside them)
     - 4
   * - output register at the partition pin
     - 1
   * - total, against 12
     - 9

A 2048-byte payload at an offset that is not a multiple of 8 needs 257
beats, so its last write is accepted 9 + 256 = 265 cycles after the start,
against the limit of 280.

At 4GFC one transmission word takes 40 bits at 4.25 Gbaud, or 9.412 ns. A
full frame with its SOF, six header words, 512 payload words, CRC, EOF and
six idle words is 527 words, or 4,960 ns, which is 521 core cycles. Each
port therefore drains its slots at 521 / 265 = 1.97 times the line rate.

You can read both figures from the workload run of the testbench, which
prints ``FIGURE land_cycles N`` and ``FIGURE header_cycles N``, each the
largest value over all frames of the run. The limits hold them to 280 and
12.

Port budgets
------------

.. list-table:: Top-level budgets
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - west
     - ``macP_rx_*``
     - ``rxP_clk``
     - 4.2 ns
     -
   * - west
     - ``macP_credit``
     - ``rxP_clk``
     -
     - 4.3 ns
   * - west
     - ``macP_xrdy_*``
     - ``core_clk``
     - 4.2 ns
     - 4.3 ns
   * - east
     - ``bwP_*``
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - north
     - ``cmd_*``, ``cmd_rsp_*``, ``rel_*``
     - ``core_clk``
     - 5.2 ns
     - 5.2 ns
   * - north
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns
     - 16 ns
   * - north
     - ``rr_out_*``
     - ``core_clk``
     -
     - 4.8 ns
   * - south
     - ``rr_in_*``
     - ``core_clk``
     - 4.8 ns
     -
   * - all
     - all ports in ``shift``
     - all clocks at 50 ns
     - 20%
     - 20%

Every partition port is registered inside the partition, so no
combinational path runs from one partition pin to another. The one
exception is a ready input (``bw_ready``, ``mac_xrdy_ready``,
``rsp_ready``), which drives only the hold enable of its output register
and skid buffer, because a registered ready would lose a beat. The
partition's budgets are derived from the top's in the partition port budget
table, and flat timing on extracted parasitics must show that each holds in
all four placements. The top has no ``rx_clk`` registers, so the partition
absorbs the hold margin at its receive inputs itself. Its input registers
sit on a short branch of the ``rx_clk`` tree at the west edge, and its
abstract's hold arcs there are about zero.

Floorplan
---------

::

                 north: clocks, cmd_*, rel_*, ring_*, rr_out_*
   +---+----------------------------------------------------+----------+
   |   | free list RAM0 RAM1 (R0, pins south), allocator,   |          |
   |   | quota arbiter, release queue, ring node, dispatch  |          |
   |   +----------------------------------------------------+          |
   | w | u_port0   receive, translation         write path  |  spine   |
   | e |   [MAP][CTX][     FS0      ][     FS1      ]  (MX)  |          |
   | s +----------------------------------------------------+          | east:
   | t | u_port1                                            | rr stage | bw0
   |   +----------------------------------------------------+          | to bw3
   |   | u_port2                                            | rr stage |
   |   +----------------------------------------------------+          |
   |   | u_port3                                            |          |
   +---+----------------------------------------------------+----------+
                 south: rr_in_*, scan and test

The four partitions are stacked from north to south in port order, all in
R0, so that one abstract serves all four slots and the west and east pin
orders repeat at the partition pitch. The pin orders are given in the
integration notes. The channels between partitions are plain and 20 um
wide, below the 30 um allowed. A strip 30 um wide along the west edge
holds the top's port buffers for the MAC interfaces.

Inside a partition the memories form one strip along the south edge,
mirrored (MX) so that their pins face north into the logic band. From west
to east they are the page map, the contexts, FS0 and FS1. The receive side
and translation sit at the west end near the MAC pins and the small
memories. The write path and its output registers sit at the east end
beside FS1, which gives the 64-bit read data the shortest run to
``bw_*``. Only the receive side's write word crosses the partition, through
one repeater register stage.

Partition size
~~~~~~~~~~~~~~

Utilization is the standard-cell area after placement (scan flops and
placement repair included, no fill) over the partition's core area less
the memories' footprints. The project's script holds it to 52% within 2
points, because sign-off's figure counts the memories too. The footprints
are the SIZE of each macro's LEF in the kit.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Per partition
     - Area
   * - 2P 1024x32
     - 685.49 x 385.37 um
     - 2
     - 528,335 um2
   * - 1P 256x32
     - 416.64 x 118.78 um
     - 1
     - 49,488 um2
   * - 1P 512x16
     - 236.80 x 191.34 um
     - 1
     - 45,309 um2
   * - total
     -
     - 4
     - 623,132 um2

The strip of memories is 2 x 685.49 + 416.64 + 236.80 = 2,024 um long,
which leaves about 376 um of a 2,400 um partition for halos and the ends
of the logic band.

.. list-table::
   :header-rows: 1

   * - Source
     - Flops
     - Cells
     - Area after synthesis
     - Area placed
     - Core needed at 52%
     - Outline
   * - first estimate
     - 3,500
     - 16,000
     - 350,000 um2
     - 420,000 um2 (x 1.2)
     - 420,000 / 0.52 + 623,132 = 1,430,800 um2
     - 2,400 x 600 um (51.4%)
   * - first synthesis, ``EXCHANGES`` 16
     - 4,117
     - 17,320
     - 321,909 um2
     - 410,706 um2 (x 1.28, measured)
     - 410,706 / 0.52 + 623,132 = 1,412,950 um2
     - 2,420.16 x 612.36 um (51.9%)

The first row is the plan's estimate. The second comes from the first
synthesis at ``EXCHANGES`` 16 and the first placement, in which scan
flops, port buffers and repair grew the cells 1.28 times rather than 1.2.
The partition's core is 2,400 x 589.68 um inside the die above.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - west to east
     - west strip 30, partition 2,400, spine 300, edge margins 2 x 10
     - 2,750 um
   * - north to south
     - four partitions 4 x 600, three channels 3 x 20, north strip 270
       (free list 191 high, with halos and a row of logic), edge margins
       2 x 10
     - 2,750 um

The first placement of the top set the die to 2,770.56 x 2,831.64 um:
four partitions at a pitch of 632.52 um (20.16 um channels), a west strip
of 30.24 um, a spine of 300 um and a north strip of 300.30 um.

The north strip holds the two free-list memories side by side (2 x 784.48 =
1,569 um wide and 191 um high) west of the spine's column, with the
allocator, quota arbiter, release queue, ring node and command dispatch
beside them. The top's 13,000 cells of the first estimate needed about
340,000 um2 when placed, at the partition's average of 26 um2 per placed
cell, and the 6,453 of its synthesis took 216,585 um2 in the final layout
(runs 12). The north strip, spine and west strip offer about 1,250,000 um2
outside the free-list memories.

.. list-table:: Pins, with clocks and resets
   :header-rows: 1

   * - Edge
     - Partition
     - Top
   * - west
     - 74
     - 296
   * - east
     - 402 (``bw_*`` 100, the rest to the spine)
     - 400
   * - north
     - 0
     - 378
   * - south
     - 0
     - 164

A partition edge of 600 um has about 1,428 tracks on each of Metal3 and
Metal5 (0.42 um pitch), so the 402 east pins fit on both layers with room
to spare.

Spine
~~~~~

The spine is about 300 um wide and runs along the east side from the south
edge to the north strip. It carries the read-return bus and its two
register stages (at about a third and two thirds of the height), the
buffer-write port buffers, the shared command and register buses, and each
partition's reports, requests and in-flight lines. No memory sits under
it. The four buffer-write ports cross it on Metal3 and Metal5. The
free-list memories stay west of its column, so the read-return bus reaches
the north edge without crossing a memory.

The vertical wires at the spine's north end, counted from the partition
port list, are these.

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
   * - reports ``rsp_*``, 64 per partition
     - 256
   * - in-flight pages ``infl_*``, 52 per partition
     - 208
   * - read-return bus
     - 144
   * - register bus, 41 shared and 34 per partition
     - 177
   * - command bus, 76 shared and 2 per partition
     - 84
   * - page requests and grants, 12 shared and 7 per partition
     - 40
   * - scan chains, scan enable, test mode
     - 12
   * - core clock and reset
     - 2
   * - total
     - 923

The vertical layers are Metal2, Metal4 and TopMetal1. With the pitches of
the kit's technology LEF, a 300 um spine has 300 / 0.48 = 625 tracks on
each of Metal2 and Metal4 and 300 / 3.28 = 91 on TopMetal1, 1,341 in all.
The wires take 69% of them, or 74% of Metal2 and Metal4 alone if the top's
power stripes take TopMetal1. The first global routing of the top must
confirm this share. If the spine overflows, it is widened before RTL
freeze, and each 50 um adds about 220 tracks.

Layers
~~~~~~

Partitions route signals on Metal1 to Metal5 and place their pins on
Metal3 and Metal5 on the west and east edges. The top routes signals on
Metal1 to TopMetal1 outside the partitions and none over them. TopMetal2
carries power only.

Power
-----

Each partition has Metal1 rails, Metal5 stripes that cross the memories'
Metal4 supply straps (``VDD!``, ``VDDARRAY!`` and ``VSS!``, with
``VDDARRAY!`` joined to VDD), and TopMetal1 stripes that serve as its supply
pins. The top has its own rails and Metal5 and TopMetal1 stripes outside
the partitions. TopMetal2 stripes, 6 um wide, VDD and VSS in turn every
26.355 um (a pitch of 52.71 um per net, from release 1.4; 50.4 um before),
cover the whole die and connect down to the partitions' TopMetal1 pins.
The partition slots stand 632.52 um apart, 24 half pitches, so the stripes
cross every partition at the same heights, 16.275 um above its bottom edge
and every 26.355 um from there.

The static IR drop of a partition adds to that of the top above it, so the
limit of 3% per rail is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop per rail
   * - partition
     - 2.0%
   * - top
     - 1.0%
   * - sum
     - 3.0%

Fill and density
----------------

From release 1.4 both levels are filled as the chip team receives them,
and both levels' sign-off runs the kit's density rules. Each level carries
its own fill; the top has none over a partition.

.. list-table::
   :header-rows: 1

   * - Layers
     - Where the fill lives
     - Made by
   * - Metal1 to Metal5, TopMetal1; TopMetal2 at the top
     - each level's database, so that the routed database, its DEF and
       its GDS agree
     - the flow's density fill, after routing, over the core and the
       margins, from a run-time copy of the platform's fill rules:
       squares of 5 um (3, 2 or 1 um where 5 do not fit) 1.0 um apart and
       0.45 um from other metal; TopMetal 10 x 5 um, 3.05 um apart and
       3.5 um from other metal; 1 um inside the outline. None stays over
       a memory on Metal1 to Metal4, or within 5 um of a partition
   * - TopMetal2 of the partition
     - the partition's GDS alone
     - the project's GDS fill step: 10 x 10 um squares in the bands
       between lanes that keep 3.5 um from the top's TopMetal2 stripes
   * - Activ, both levels
     - each level's GDS alone, flat in its top cell
     - the project's GDS fill step: 4.5 um squares on a 5 um pitch,
       1.5 um clear of every cell, memory and partition and of the outline
   * - GatPoly
     - none
     - above the kit's minimum of 15% without fill at both levels

The flow's density fill knows only routing layers, and the kit's filler
fills only inside a seal ring, so the front-end and the partition's
TopMetal2 fill are the project's own. The metal-only stage takes the
database fill away before its edit and makes it again after routing, so
that none stays where the new wires run.

Sign-off's extraction reads the database without its fill shapes, so no
timing, IR or power figure counts the fill's capacitance. The flows'
extraction does not either.

Clock trees and crossings
-------------------------

Each partition builds its ``core_clk`` and ``rx_clk`` trees from its pins.
The top drives the four ``core_clk`` pins from a trunk in the spine and
balances its registers to the insertion delay that the partitions' timing
views publish, so that registers on the two sides of a partition port are
within 300 ps of each other. The memories' clock pins hang on the register
tree, not on a separate macro tree. ``rxP_clk`` enters on the west edge
next to its partition, and the top has no ``rx_clk`` registers.
``ring_clk`` serves only the ring node in the north strip.

A crossing between the asynchronous clocks is constrained by
``set_max_delay -ignore_clock_latency`` of at most one period of the
destination clock and by ``set_false_path -hold``. Clock groups are not
used, because they remove the bound that sign-off requires.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Crossing
     - Bound
   * - ``rx_clk``
     - ``core_clk``
     - slot write pointers (Gray), slot descriptors held stable behind
       them, in-reset and flushed flags
     - 9.524 ns
   * - ``core_clk``
     - ``rx_clk``
     - slot read pointers (Gray), in-reset and flushed flags
     - 9.412 ns
   * - ``ring_clk``
     - ``core_clk``
     - register request with its held address and data
     - 9.524 ns
   * - ``core_clk``
     - ``ring_clk``
     - acknowledge with held read data, core in-reset flag
     - 40 ns

Test
----

Every flop is a scan flop. Flops are swapped after the floorplan, and the
chains are stitched by location after a first global placement, by a
script on the database. A chain does not mix clock domains and does not
end on a synchronizer's first stage. The scan ports are declared in the
RTL at both levels.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Partition
     - Top
   * - 0 to 3
     - ``core_clk``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - the same chain of ``u_port3`` up to ``u_port0`` in turn, then a
       quarter of the top's core flops back to the test pins on the south
       edge
   * - 4
     - ``rx_clk``
     - ``scan_in[4]`` to ``scan_out[4]``
     - chains 4 to 7, the receive chains of ports 0 to 3
   * - 8
     - ``ring_clk``
     -
     - the ring node's flops

In shift, all clocks run at 20 MHz and the ports are budgeted at 20% of
the period each way. A scan shift simulation runs a pattern through each
chain.

The spare flops are scan flops too, but they join no chain (section Spare
cells).

Spare cells
-----------

Both levels carry spare cells, so that a fault found once the base layers
are fixed can be mended by a change of the metal and via masks alone. They
stand in islands of one fixed mix, placed on a regular grid over each
level's standard-cell area by a stage of the layout flow, and the metal-only
change stage in the integration notes connects them.

Island mix
~~~~~~~~~~

The mix follows the fixes that a metal-only change in this design usually
needs: a changed condition or decode in a state machine or a quota compare,
an added enable or qualifier on a write, an inverted polarity, one or two
new register bits with their reset, a select, and drive for a new branch of
a net.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Used for
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register bit with its reset, or a held bit with an enable
   * - ``sg13g2_mux2_2``
     - 1
     - a select between two sources
   * - ``sg13g2_nand2_2``
     - 2
     - a changed condition or decode, an added qualifier
   * - ``sg13g2_nor2_2``
     - 2
     - the same in the other polarity
   * - ``sg13g2_nand3_1``
     - 1
     - a decode of three terms
   * - ``sg13g2_a21oi_2``
     - 1
     - a condition with an override term
   * - ``sg13g2_o21ai_1``
     - 1
     - an enable added to an OR term
   * - ``sg13g2_xor2_1``
     - 1
     - a compare, or an inversion under control
   * - ``sg13g2_inv_2``
     - 2
     - an inverted polarity, or a pair as delay for hold
   * - ``sg13g2_buf_4``
     - 1
     - drive for a new branch of a net
   * - ``sg13g2_tielo``
     - 3
     - constant 0, at most eight inputs each
   * - ``sg13g2_tiehi``
     - 2
     - constant 1, at most eight inputs each

An island is 19 cells in two rows, 40.8 um long and 7.56 um high, and
takes 303 um2. Every flop of the kit has a reset pin, so the choice was
between ``sg13g2_dfrbpq_1`` and the scan flop. The scan flop is used
because its scan multiplexer gives a load enable for free: with SCD joined
to its own Q and SCE driven by the inverted enable, it holds its value, where
a plain flop would use up the island's one multiplexer. A register added by
a metal-only change is not stitched into a chain, because the chains and
their patterns are fixed with the base layers.

Each island has its own tie cells. The flops (D, SCD, SCE, RESET_B), the
multiplexer, buffer, inverters, XOR and NAND gates are tied low, and the NOR,
``a21oi`` and ``o21ai`` gates are tied high. No tie cell drives more than
eight inputs, the kit's fanout limit, which gives three ``sg13g2_tielo``
and two ``sg13g2_tiehi`` cells an island. The tie nets stay inside the
island, so an input is freed by cutting it from its tie net, and a
constant for a changed gate is taken from the island's own tie cell.

Placement and reach
~~~~~~~~~~~~~~~~~~~

The islands are placed after the first global placement and the scan
stitching, and before the clock tree and routing. Each level's region is
divided evenly into columns and lines of about 150 um, and each grid point
gets an island on the nearest pair of free rows. A grid point that falls on
a memory or its halo (the partition's 40 um halo, and 10.08 um around the
top's memories and partitions) is dropped. The partition's grid drops both
of its points over the page map memory at the west end, so the partition
adds one island of its own, placed the same way from the point (150 um,
255 um) just north of that memory's halo, where the page requester's
registers stand; it comes after the grid's islands and is ``spare_27``.
The islands are then locked in
place, so that later legalisation and repair do not move them, and their
cells and tie nets are marked don't-touch, apart from the flops, which the
tree builder must reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Islands
     - Cells
     - Area
   * - partition
     - the whole core: 16 along the logic band at the north edge, 8 over
       the page map and the contexts, 3 in the east column beside FS1,
       and 1 just north of the page map's halo
     - 28
     - 532
     - 8,484 um2
   * - top
     - the spine (2 x 17) and the north strip (18 along the band south of
       the free-list memories, 7 east of them)
     - 59
     - 1,121
     - 17,877 um2

The regions keep the top's islands out of the west strip, the partitions
and the channels between them. The bound on reach is 200 um, as the
Manhattan distance from the centre of any register of the level to the
centre of its nearest island. A grid cell of 150 um puts every point within
150 um of its grid point, and the margin covers the islands that the rows
and memory edges push aside. The table in Spare cells as placed gives the
figures of the final layouts.

In the partition the spares add 1.1 points of utilization, from 52.2% to
53.3% after placement (runs 34) on the frozen outline, which stays within the
plan's 52% +- 2. At the top the spares are 7.6% of the standard-cell area.
The top's registers are spread thinly over the spine and the north strip,
so there the bound, not the cell count, sets the number of islands.

Clocks and resets of spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each island's two flops hang on the clock of the register nearest to the
island, joined to that clock's port net before the tree is built. The tree
builder then balances them with the other registers of the domain, and a
change that uses them leaves the tree as it is. In the partition 24
islands are on ``core_clk`` and 4 on ``rx_clk`` (``spare_13``,
``spare_17``, ``spare_20`` and ``spare_23``, along the north band over the
receive side). At the top 47 are on
``core_clk`` and 12 on ``ring_clk``. The top has no ``rxP_clk`` registers,
so a new receive-side register goes into the partition, on one of its
``rx_clk`` islands.

With RESET_B tied low, an unused spare flop is held in reset, so its Q is 0
from the first moment, it never toggles and no check sees it as unknown.
A change that uses one joins RESET_B to the domain's synchronized reset
net (or to the island's ``sg13g2_tiehi`` for a bit without reset), D to the
new logic and Q to its loads. Hold is met at the fast corner in the usual
way: the new bit's clock arrives with its neighbours', and where sign-off
shows a hold miss on its input, the island's inverter pair or buffer goes
into the data path as delay. Moving a spare flop to another clock means
joining its CLK pin to a leaf net of that tree, and that leaf's load and
arrival must then be signed off at both corners.

Names
~~~~~

Every spare cell is named ``spare_NN_ROLE``, with the island's number and
the role in the mix (``spare_20_inv0``, ``spare_07_flop1``, ``spare_03_lo2``
for a tie cell). Tie nets are ``spare_NN_tieloK`` and ``spare_NN_tiehiK``.
Seen from the top, a partition's spares are ``u_portP/spare_NN_ROLE``.
Sign-off entries and the ``except`` list of a ``[frozen]`` table can name
them all as ``spare_*``.

Changes made on spares
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 served a write quota over 8 as 8 with five cells of the top's
island ``spare_49``, the nearest to the command dispatch's quota
registers: two inverters and two NOR2 for bits 0 and 1 and the
multiplexer for bit 2. Release 1.4 lays the top out from the RTL with that
change in its logic, so every island of both levels is free again. The
table in Spare cells as placed lists the used cells by change.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Handling
   * - A release races a placement into the same page after an abort.
     - Translation publishes both pages of a frame in ``infl_*`` in the
       cycle that it accepts the frame, and holds them until the last
       write is accepted or the landing is flushed. A page's PAGE or
       ABORT_PAGE report waits until the page has left ``infl_*``, and
       aborted-page reports wait until every accepted frame of the
       exchange has landed. A release that still hits an in-flight page
       comes from a faulty back end. It is parked in a one-entry register
       of its port, pushed when the page leaves ``infl_*``, and counted. It
       does not stall the shared queue.
   * - A late frame of an aborted exchange lands in the pages of a new
       exchange that reuses the index.
     - The index is given out again only after every slot occupied at the
       abort has been translated. Frames are matched on S_ID as well as
       OX_ID.
   * - A frame lost to a bad CRC leaves its burst incomplete.
     - The command processor ends the exchange with an abort.
   * - A frame arrives without credit.
     - It is dropped whole and counted.
   * - The free list is empty or a port is at its page limit.
     - The burst is smaller or waits. A zero-page transfer-ready is not
       sent.
   * - A port's MAC holds ``macP_xrdy_ready`` low, or its buffer port
       holds ``bwP_ready`` low.
     - The exchange sequencer takes a finished grant only while the
       transfer-ready builder is idle, and an abort only once no frame of
       the exchange is landing and the builder is idle, so it never waits
       on the MAC or the buffer port and commands for every port are
       still taken.
   * - An abort meets an XFER_RDY that is being sent.
     - The builder counts as idle only once the MAC has taken the last
       word, so ABORT_DONE comes after it.
   * - A port has no free exchange index.
     - The command is answered with a reject report rather than by
       holding ``cmd_ready`` low, so one port cannot block commands for
       the others.
   * - The free list's tail is one lap ahead of its head.
     - Head and tail word addresses are compared with their wrap bits.
       The head prefetches only words that the tail has written, and pops
       from the tail's combining register only on the same word in the
       same lap.
   * - Frames arrive during a core reset.
     - The receive side owes a credit for each credited frame that it
       drops and returns it after the reset.
   * - A core reset falls during a register access.
     - The ring node ends the access with an error status and answers
       busy until both sides are idle.

Protocol models
---------------

The page-ownership protocol (allocation, placement, report, release, abort
and core reset) and the pipeline of the release check with the free list's
head and tail are model-checked in Murphi before their RTL. ``make model``
runs the models outside CI. The protocol models document gives their
sizes, what they leave out, what they found and the decisions that went
into this specification. Each counterexample is a testbench run.

Verification
------------

The self-checking testbench of the top compares the design with a
SystemVerilog reference model written from the interface specification and
this document. Its run list, kept in the testbench, must cover each reset
alone in mid-traffic, with the ready inputs running free and an access in
the first cycle after it, each
design review finding and each protocol model counterexample. One run is a
sustained workload on all four ports that measures the latency figures
above and gives the activity for power. A scan shift simulation, a short
four-state simulation in which no control output is unknown after reset,
the reset-window check and flat timing across both levels complete the
checks beside sign-off. The reset-window check is the testbench built with
probes bound into the RTL: it asserts each reset next to a clock edge and
lets the flops whose input the assertion moved keep their old values, or a
mix of old and new bits in a synchronizer, which a two-state run cannot
show otherwise.

Freeze
------

The RTL is frozen at commit 9af4a44, after both levels went through
layout, a whole sign-off run each and flat timing on this RTL. Its last
change before freeze ordered the top's core scan chains from the south
test pins. The outlines are fixed with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Basis
   * - ``wbm_port``
     - 2,420.16 x 612.36
     - 2,400.00 x 589.68
     - 52.1% utilization as defined above, target 52% +- 2
   * - ``cedar_wbm``
     - 2,770.56 x 2,831.64
     - 2,750.40 x 2,810.22
     - four partitions at a pitch of 632.52 um with 20.16 um channels,
       the 300 um spine and the free-list strip

From here on an RTL change needs a reason from a report, a review or a
failing test, which its commit and the run record name. These changes
have been made since:

.. list-table::
   :header-rows: 1

   * - Commit
     - Reason
     - Change
   * - cc67f42
     - The reset_rx run's receive reset in a landing that ``bw_ready``
       does not hold back (commit 37e3d91) failed on every port: the flush
       beat carried the next beat's address.
     - The buffer-write address changes only with a beat.
   * - 1c425dc
     - Release 1.3's change of the interface specification: a write with
       ``cmd_quota`` 9 to 15 is served as one with quota 8 instead of being
       rejected (runs 24).
     - The command dispatch loads 8 into ``port_quota`` while
       ``cmd_quota[3]`` is set. Release 1.3 made the change on spare
       cells of release 1.2's base layers by the metal-only stage. From
       release 1.4 both levels are laid out from the RTL as it stands, so
       the clamp is in the top's logic and every spare is free again.
   * - aa1303c
     - The ``abort_xrdy`` and ``intake_stall`` runs fail on the RTL
       before it, against the interface specification's sections Abort
       and Where requests meet: ABORT_DONE left before the MAC took an
       aborted exchange's last XFER_RDY word, and a MAC or buffer port
       that held its ready input low stopped command intake for every
       port (runs 31).
     - The transfer-ready builder is idle only once the MAC has taken
       the last word. The exchange sequencer takes a finished grant only
       while the builder is idle, and an abort only once no frame of the
       exchange is landing.
   * - 48e51e1, 4d6296c
     - The reset-window check fails on the RTL before it: a reset
       asserted next to a clock edge split a frame-store pointer's binary
       and Gray registers and closed the port for good, and a receive
       reset made NO_CREDIT read 7fff from 8000 (runs 31).
     - Each pointer is one kept register moved by requests held in flops
       without a reset. The Gray drop counts keep their value through a
       receive reset and are loaded during the flush, while the core side
       reads 0. Translation takes a slot only once the read pointer has
       stepped.

Release 1.4 is a new revision of the base layers and changes no RTL: none
of its findings came from a failing test or a review of the function.
Release 1.5 lays out both levels from the mended RTL.

Synthesis of the changed RTL gave 17,181 cells against 18,877, and the
placed cells fell to 413,064 um2, which put the partition of 627.48 um at
49.9%. The partition returned to the 612.36 um outline of its first
layout, at 52.1%, and the die to 2,831.64 um. The whole sign-off runs of
runs 10 and 11 were made on the RTL and outlines before this change, and
runs 12 records the levels rebuilt after it.
