Cedar-WBM integration notes
===========================

Cedar-WBM is handed over as two levels: the top ``cedar_wbm``, and the port
partition ``wbm_port``, which is hardened once and placed four times inside
it as ``u_port0`` to ``u_port3``. These notes are for you if you place the
block in the adapter chip, or if you own the MAC interfaces on its west
edge or the buffer controller on its east edge. What the ports do is given
in the interface specification, and the floorplan and clocking in the plan.

Hand-off
--------

``make handoff RUN_NAME="runs N"`` collects the views of both levels from
the build folder into ``build/handoff`` (``HANDOFF_DIR`` moves it). The
layouts must first be built and signed off, which ``make signoff`` does,
and flat timing must have been run on sign-off's extraction (``make
flat-modes``). The target stops with the name of every input that is
missing. It also stops when a level's sign-off result is not a SIGNOFF
PASS, when any layout or view file differs from the one that sign-off
recorded, when the flat timing read other parasitics than sign-off's, and
when the committed pin orders or budget table differ from the ones that it
generates again from the layouts. You therefore never receive views from
one run with notes from another.

.. list-table::
   :header-rows: 1

   * - View
     - ``wbm_port/``
     - ``cedar_wbm/``
   * - GDS, memories merged
     - ``wbm_port.gds``
     - ``cedar_wbm.gds``, with the four partitions merged
   * - LEF abstract
     - ``wbm_port.lef``
     - ``cedar_wbm.lef``
   * - Liberty, one per corner
     - ``wbm_port_slow.lib``, ``wbm_port_typ.lib``, ``wbm_port_fast.lib``
     - ``cedar_wbm_slow.lib``, ``cedar_wbm_typ.lib``, ``cedar_wbm_fast.lib``
   * - netlist
     - ``wbm_port.v``
     - ``cedar_wbm.v``, with ``wbm_port`` as a cell
   * - SPEF, one per corner
     - ``wbm_port_slow.spef``, ``wbm_port_typ.spef``, ``wbm_port_fast.spef``
     - ``cedar_wbm_slow.spef``, ``cedar_wbm_typ.spef``, ``cedar_wbm_fast.spef``
   * - SDC, one per mode
     - ``wbm_port_func.sdc``, ``wbm_port_shift.sdc``
     - ``cedar_wbm_func.sdc``, ``cedar_wbm_shift.sdc``

Beside the two folders stand the pin orders (``pin_order.rst``), the
partition port budget table (``budget_table.rst``), the IR report of both
levels (``ir_report.txt``), the one-abstract check (``one_abstract.txt``)
and, under ``timing/``, the flat timing summary with each mode's report and
worst setup and hold paths at both corners. ``MANIFEST.txt`` names every
file, what it is, the run that made it and its commit, and ``SHA256SUMS``
holds the checksum of each, the manifest included.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32
V, -40 C, with the memories' -55 C views). The SPEF of each corner comes
from sign-off's extraction. The kit's extraction rules hold one process
corner, so the slow and fast files scale its capacitance by 1.12 and 0.88.
Each level's timing views are written one corner to a session, from its
constraints without the neighbours' drivers, so that the fast view keeps
its own clock-to-output.

Each SDC sets its mode (``func`` or ``shift``) and reads the level's
constraints, ``wbm_port_flow.sdc`` or ``cedar_wbm_flow.sdc``, which stand
beside it. Port budgets count from the mean clock arrival at the level's
registers, which the constraints take from the sign-off command's SDC
procedures (``at_mean_arrival``). Your timer must therefore see the
sign-off command's installation when it reads them.

The netlists leave out the antenna diodes (``sg13g2_antennanp``), which the
flow treats as physical cells: 183 in the partition and 2,002 at the top
of runs 12. The GDS and the SPEF contain them, so a timer that
reads a netlist with its SPEF warns about the diode pins and leaves their
load out.

Slots and the abstract
----------------------

The four partitions are stacked in R0 from ``u_port3`` on the south edge up
to ``u_port0``, which is northmost. Their origins stand at x = 40.32 um and
a pitch of 632.52 um (a partition of 612.36 um and a channel of 20.16 um),
in the die of 2,770.56 x 2,831.64 um. Because every slot has the
same orientation, one abstract serves all four, and each pin of the
abstract stands at the same height in every slot, offset by the pitch. Each
die pin of a port on the west and east edges is placed level with its
partition pin and on the same layer, so you find the die pin of any
partition pin by adding the slot's offset (table Slot offsets under Pin
orders) to the pin's height in the abstract. For example, ``mac_credit`` is
at 422.52 um in the partition, so ``mac0_credit`` is at 2,331.42 um and
``mac3_credit`` at 433.86 um on the die.

``make one-abstract`` shows from the final layouts that the four slots are
one partition. It reads the top's DEF for the master, orientation and origin
of ``u_port0`` to ``u_port3`` and checks that the origins share one x and
step by one pitch. In the top's GDS it finds a single ``wbm_port`` structure,
referenced four times at those origins, and compares it layer by layer with
the partition's own GDS. It then checks that the LEF holds one macro whose
size is the partition's die, and that each corner's Liberty view holds one
cell with the LEF's pins. On the release layouts (runs 18) all 29 of its
checks passed, with the four origins 632.52 um apart. The report is part
of the hand-off (``one_abstract.txt``), and ``make one-abstract-bad`` shows
the check failing on a slot turned upside down.

The partition has signal pins only on its west edge (the MAC side, 74 pins)
and its east edge (402 pins), two tracks apart (0.84 um) and on Metal3 and
Metal5 in turn. On the east edge the 100 buffer-write pins ``bw_*`` come
first from the south, followed by the clock and reset and the pins that the
top's spine serves. Of the east pins only ``bw_*`` become die pins. A strip
30.24 um wide west of the partitions holds the top's port buffers, and the
buffer-write ports cross the 300 um spine to the die's east edge.

On the die, the west edge therefore holds the 74 MAC pins of each port in
the order of the partition's west edge, port 3 southmost, and the east edge
holds the 100 buffer-write pins of each port in the order of the
partition's ``bw_*`` pins. The north and south edges carry the top's own
ports at 0.96 um on Metal2 and Metal4 in turn.

Clocks
------

``core_clk`` enters each partition on its east edge and ``rx_clk`` on its
west edge, each on Metal3. The partition builds both trees from its pins,
and its Liberty views publish the insertion from each pin to its registers
as ``min_clock_tree_path`` (the earliest register) and
``max_clock_tree_path`` (the latest). The views step also writes the mean
insertion of each clock (``wbm_port_CORNER_insertion.txt``), to which the
top balances its own registers. For the partition of runs 12, with a rising
edge at zero transition on the pin:

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``core_clk``
     - slow
     - 1.194
     - 1.534
     - 1.590
   * - ``core_clk``
     - typical
     - 0.789
     - 1.002
     - 1.035
   * - ``core_clk``
     - fast
     - 0.553
     - 0.692
     - 0.719
   * - ``rx_clk``
     - slow
     - 0.433
     - 1.128
     - 1.223
   * - ``rx_clk``
     - typical
     - 0.283
     - 0.732
     - 0.792
   * - ``rx_clk``
     - fast
     - 0.199
     - 0.506
     - 0.544

Both grow with the transition at the pin, and the views hold the whole
table. The top drives the four ``core_clk`` pins from a trunk in the spine,
and one buffer ahead of each pin brings the partition's registers to the
mean arrival of the top's own registers. In the flat timing of runs 12 the
partitions' mean ``core_clk`` arrival stood 0.044 ns or less from the top's
at either corner. ``rxP_clk`` enters the die on the west edge beside its
partition and passes only a port buffer on its way to ``rx_clk``, because
the top has no receive-clock registers. For the same reason the receive
inputs (``mac_rx_*`` and the receive scan input) are budgeted from the
edge at the partition's ``rx_clk`` pin. The receive input registers sit on
a short branch of the tree beside the west pins, which is why the earliest
``rx_clk`` figure is well below the mean.

Resets
------

Each clock domain has its own active-low reset pin, asserted
asynchronously and released through a two-stage synchronizer of its own
clock. ``core_rst_n`` enters the top on its north edge and reaches each
partition raw, on the east edge, so that the partition's own synchronizer
releases its ``core_clk`` logic. ``rxP_rst_n`` enters on the west edge
beside ``rxP_clk`` and goes straight to the ``rx_rst_n`` pin of
``u_portP``. ``ring_rst_n`` stays at the top. A reset of one domain alone
acts as the interface specification gives in its section Resets:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What you see at the ports
   * - ``core_rst_n``
     - Every exchange, report, grant and release in flight is dropped, the
       free list is reloaded (``rel_ready`` low for 512 cycles), and each
       port's MAC gets back the credits of its freed slots once the core
       side is out of reset. Credits for slots freed as the reset begins
       can still come in its first few ``rxP_clk`` cycles.
   * - ``rxP_rst_n``
     - Port P's receive side restarts with four credits and flushes its
       slots. Exchanges keep their state. In the flush cycle, two
       ``core_clk`` edges after the reset falls, a landing whose last beat
       is presented completes, and any other started landing ends with one
       beat that has ``last`` set and ``be`` zero. A presented beat is held
       until ``bwP_ready`` takes it. The other ports carry on.
   * - ``ring_rst_n``
     - ``ring_out_*`` go idle and a register access in flight is ended
       without an answer. The core side carries on.

The testbench asserts each reset alone at random points of traffic on all
four ports with every ready input running free, and cuts landings at their
first, a middle and the last beat (run ``reset_mid``). Your buffer
controller may therefore drive ``bwP_ready`` freely through any reset of
another domain.

``test_mode`` holds every internal reset released, and ``scan_en`` selects
the scan path. Both must be 0 in functional operation. They enter on the
south edge and reach all four partitions through the spine.

Power
-----

The partition's supply pins are its TopMetal1 stripes, 32 for each of
``VDD`` and ``VSS``, 2.2 um wide at a pitch of 75.6 um and running north to
south over the whole partition. Below them the partition has Metal1 rails
and Metal5 stripes that cross the memories' Metal4 straps, and the
memories' ``VDDARRAY!`` is joined to ``VDD``.

The top has its own Metal1 rails and TopMetal1 stripes outside the
partitions, and TopMetal2 stripes, 6.0 um wide at a pitch of 52.71 um for
each net (50.4 um up to release 1.3), ``VDD`` and ``VSS`` in turn every
26.355 um, that run west to east over the whole die. These TopMetal2 stripes
are the top's supply pins, which you feed. Where they cross a partition's
TopMetal1 stripes of the same net, the top's grid joins them with vias, so
each partition is supplied from the top's TopMetal2 only.

Every slot is crossed by 23 of the top's TopMetal2 stripes, 12 of ``VSS``
and 11 of ``VDD``, at the same heights in every slot: 16.275 um above the
partition's bottom edge and every 26.355 um from there, since the slots
stand 24 half pitches apart. Each partition is therefore joined to the
top's grid in the same way, and its own TopMetal2 fill leaves lanes under
those stripes (section Fill and density). Do not move the partitions off
the pitch or change the stripes' pitch, since both views and the
partition's fill assume these joins.

The static IR-drop limit of 3% for each rail is shared out as 2.0% inside
the partition and 1.0% at the top, because the two drops add. Each level's
figure comes from its sign-off run, and ``make ir-report`` (part of the
hand-off) adds the two for each rail. In runs 34 (release 1.6) the
partition's worst drop was 0.079% on ``VDD`` and 0.117% on ``VSS``, the
top's 0.090% and 0.080%, and the sums 0.169% and 0.197% against 3%.

Fill and density
----------------

From release 1.4 both levels come filled, and each level's sign-off runs
the kit's density rules. Do not add fill over the block: every layer that
the kit's density rules bound is filled inside the outline, up to 1 um
from its edge (Activ up to 1.5 um). Your own fill may come up to the
outline.

- Metal1 to Metal5 and TopMetal1 at both levels, and TopMetal2 at the top,
  are filled in each level's database by the flow's density fill and
  streamed into its GDS as fill shapes (datatype 22) in a cell of their
  own, ``wbm_port_DEF_FILL`` and ``cedar_wbm_DEF_FILL``. The top's fill
  stops 5 um short of each partition, which brings its own.
- The partition's TopMetal2 fill, and Activ fill at both levels, are in
  the GDS alone, flat in the level's own cell, outside every cell, memory
  and partition. The partition's TopMetal2 fill keeps 3.5 um from the
  top's TopMetal2 stripes, which is why their pitch changed.
- GatPoly is above the kit's minimum without fill and has none.
- None of the fill is in the DEF-based extraction's figures: the fill
  shapes are floating, and sign-off's extraction, run on the partition
  with and without its fill, gives the same capacitance on every net
  (runs 30). If your extraction counts fill, expect slightly slower
  wires than the released timing views give.

``doc/density.rst`` gives each layer's density at both levels, as the
kit's density deck measured it on the released GDS.

Blockages and keep-outs
-----------------------

The top blocks its own routing on Metal1 to TopMetal1 over each partition,
except for 1 um inside the partition's west and east edges, where it
reaches the pins. Only the top's TopMetal2 supply stripes cross the
partitions. The partition routes its signals on Metal2 to Metal5 and
keeps TopMetal1 for its supply stripes. Each memory has a 40 um halo at
both levels, in which no cell is placed. The channels of 20.16 um between
the partitions hold no cells of the top, and the top's port buffers stand
in the 30.24 um strip west of the partitions and in the spine.

Read-return bus
---------------

The read-return bus belongs to the adapter. It enters on the south edge
(``rr_in_data`` and ``rr_in_ctl``) and leaves on the north edge
(``rr_out_*``) two ``core_clk`` cycles later, each bit at the same x where
it entered. The top holds its two register stages, ``u_read_return.
u_stage_south`` and ``u_read_return.u_stage_north``, each in a region of
the spine at about a third and two thirds of the die height (table
Read-return bus under Pin orders). The stages are clocked by the top's
``core_clk`` tree and are scan registers of the top's chains. If you own
the bus, its timing up to the south pins and from the north pins is yours,
and the top's constraints leave you 4.8 ns of the cycle at each edge.

Budgets and flat timing
-----------------------

The budget of every partition port, with the top's share of each, is in the
partition port budgets document, section Budgets. ``make flat`` times both
levels flat on their extracted parasitics at the slow corner (setup, with the
constraints' derates) and the fast corner (hold), in one mode
(``FLAT_MODE=func``, ``shift`` or ``flow``), and writes ``build/flat/MODE/slow.txt``
and ``fast.txt``: one line for each port group in each of the four slots
against its budget, the resets' bounds, the insertion offset of each
partition's clock, the skew of registers on port paths across the levels,
and the whole design's setup, hold, recovery and removal with the worst path
of each. ``make flat-modes`` runs both modes and a third with the flows'
constraints (``FLAT_MODE=flow``), the only one in which ``scan_en`` and
``test_mode`` are free, and writes the committed summary
``runs/flat_summary.txt``. Sign-off's extraction is read where both levels'
sign-off folders hold it, else the flows' own; the two are never mixed.

Metal-only changes
------------------

Both levels carry spare cells, so that a fault found after the base layers
are fixed can be mended on the metal and via masks alone. They stand in
islands of 19 cells: two scan flops, a 2-input multiplexer, two NAND2, two
NOR2, a NAND3, an ``a21oi``, an ``o21ai``, an XOR2, two inverters, a
``buf_4`` and five tie cells (section Spare cells of the plan). The
partition has 28 islands and the top 59, on a grid of about 150 um over
the partition's core and over the top's spine and north strip; one of the
partition's stands off the grid, just north of the page map memory's halo,
where the grid drops its points. None stands in the channels between the
partitions, in the west strip or over a memory. The plan bounds the reach
at 200 um. The partition's islands are inside its layout, so the four slots have the
same ones, named ``u_portP/spare_NN_ROLE`` from the top. The table in
Spare cells as placed gives the counts and reach of the released layouts,
and the picture ``doc/images/wbm_port_spares.png`` shows them.

An unused island has its inputs on its own tie cells and its outputs open.
Its two flops hang on the clock tree of their region (``core_clk``, or
``rx_clk`` and ``ring_clk`` where those registers are), held in reset.
Every spare is locked in place and, apart from the flops, marked
don't-touch, so that no repair step uses them.

A change is written as an edit file in text, one edit to a line, with
``#`` for comments. Cells are named as in the level's layout.

.. list-table::
   :header-rows: 1

   * - Edit
     - Meaning
   * - ``use SPARE ...``
     - takes the named spare cells into service
   * - ``net NAME ...``
     - makes new nets
   * - ``join INSTANCE/PIN NET``
     - moves the pin onto the net, where ``@INSTANCE/PIN`` names the net
       that is on that pin before the change
   * - ``cut INSTANCE/PIN``
     - leaves the pin unconnected

``make metal-eco-wbm_port METAL_ECO_EDIT_wbm_port=FILE`` (or
``metal-eco-cedar_wbm`` with ``METAL_ECO_EDIT_cedar_wbm``) starts from the
level's final database in the build folder. It reads the whole edit before
it changes anything, moves the pins, destroys the wires of the nets whose
pins changed and routes them again incrementally, globally and then in
detail. Every other wire, the fill and the cells stay as they are. It
writes the final database, DEF, netlist, SPEF and GDS, and the level's
timing views and LEF abstract, to ``build/flow/LEVEL/metal_eco/``. The
base layout is left as it is.

The stage refuses the edit, and changes nothing, where it names a cell that
the layout lacks (which would add one), uses a cell whose name does not
start with ``spare_``, touches a spare's pin without a ``use`` line, uses a
spare that already drives a net, names a supply pin or net, or holds an
unknown line. It stops as well if any cell was added, removed or moved,
once after the edit and again after routing. ``make metal-eco-bad`` shows
both kinds of refusal.

Sign the result off with a configuration of its own, such as
``signoff/wbm_port_metal_eco.toml``, whose ``[frozen]`` table starts from
the level's routed layout and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline``. A change that keeps the function also keeps
``logic``. A functional change leaves ``logic`` out and names the
resynthesized netlist as ``files.synth``, against which the equivalence
check compares the changed layout. A changed partition is one layout for
all four slots: the top then takes its new GDS and views, and its own
layout does not change. Flat timing (``make flat-modes``) must follow.

Release 1.3 made the first functional change this way, at the top: a
write quota over 8 is served as 8 (interface specification, section Write
command), with five cells of the top's island ``spare_49`` over release
1.2's base layers. Release 1.4 is a new revision of the base layers of
both levels, laid out from the RTL as it stands, so the change is in the
top's logic and every spare is free again. Its commit builds each level in
one step, and the top's sign-off has no ``[frozen]`` table. Release 1.3's
commit still builds the top in its two steps (section Releases).

The partition still rejects a quota of 0 or over 8 on its own port, and
``make prove-quota-reject`` proves that answer on its pins, but the top no
longer sends a quota over 8.

Known limits and open items
---------------------------

These hold for the released layouts. The release notes give each with its
figure and run.

- ``scan_en`` and ``test_mode`` are held constant in both of sign-off's
  modes, so only the flows' mode times them. Each partition's controls come
  on a ``buf_8`` chain of their own from the south test pins, laid before
  the clock tree and routed with the top's logic. Change both controls only
  while the clocks are stopped, which is the usual practice for them.
- ``macP_xrdy_ready`` and ``bwP_ready`` may reach their partition up to
  0.2 ns before the mean clock arrival at its registers, and the partition
  holds itself against that. Their input buffers stand by the die edge and
  by the partition pin, and no cell is placed away from its logic for the
  sake of delay.
- Sign-off times the top against the partition's own timing views. The
  top's flow holds each partition input to its budget with 0.08 ns of
  setup margin, and flat timing (``make flat-modes``) measures the result.
  Run it after any rebuild of either level.
- ``bwP_data`` while ``bwP_valid`` is low is undefined and can change from
  cycle to cycle. Ignore it, as the valid and ready rule asks.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than in the north strip.

.. include:: pin_order.rst
