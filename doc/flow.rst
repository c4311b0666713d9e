Flow
====

NORM is built from RTL to GDS with the team's own Yosys and OpenROAD flow. One
Tcl script in ``flow/scripts/`` carries out each stage, and the same scripts
build both levels, ``norm_lane`` and ``norm_top``. A level differs only in its
configuration, ``flow/config/LEVEL.tcl``, which the scripts read together with
the kit set-up that make generates in ``build/kit``. Make runs the stages in
order, writes every result of a level to ``build/LEVEL/``, and reruns a stage
only when the content of one of its inputs has changed. The flow serves later
ASAP7 blocks as well, so no stage script may name a level or an instance of
the design (see Generic stage scripts).

The flow needs Yosys with ``read_slang``, OpenROAD, KLayout, ``tclsh`` with
tcllib, and the ASAP7 platform under ``$FLOW_HOME/platforms/asap7``. The
pictures need ``xvfb-run``.

Stages and checkpoints
----------------------

Each stage reads the database of the stage before it and writes its own. The
table lists the files that each stage writes in ``build/LEVEL/``. Every
OpenROAD stage also writes its log to ``logs/STAGE.log``, and synthesis to
``logs/synth.log``.

==============  =============  ====================  ============================================================
Stage           Target         Script                Writes
==============  =============  ====================  ============================================================
kit set-up      ``kit``        ``flow/kit/kit.tcl``  ``build/kit/``: ``kit.tcl``, ``rc.tcl``, ``tracks.tcl``, ``lib/``
synthesis       ``synth``      ``synth.tcl``         ``1_synth.v``, ``synth_generic.txt``, ``synth_check.txt``, ``synth_stat.txt``
floorplan       ``floorplan``  ``floorplan.tcl``     ``2_floorplan.odb``
power grid      ``pdn``        ``pdn.tcl``           ``2_pdn.odb``
scan swap       ``scan``       ``scan.tcl``          ``2_scan.odb``
placement       ``place``      ``place.tcl``         ``3_placed.odb``, ``3_placed.def``, ``3_place_timing.txt``
clock tree      ``cts``        ``cts.tcl``           ``4_cts.odb``, ``4_cts_timing.txt``
global route    ``grt``        ``grt.tcl``           ``5_1_grt.odb``, ``5_1_grt_timing.txt``, ``5_1_grt_slack.txt``, ``5_1_congestion*.rpt``
detailed route  ``route``      ``route.tcl``         ``5_route.odb``, ``5_route_drc.rpt``, ``5_route_maze.log``, ``5_route_antenna.rpt``, ``5_route_misses.txt``
ECO             ``eco``        ``eco.tcl``           ``5_2_eco.odb``, ``5_2_eco_input.spef``, ``5_2_eco_limits.txt``, and after a repair ``5_2_eco_slew.txt``, ``5_2_eco_drc.rpt``, ``5_2_eco_misses.txt``, ``5_2_eco_antenna.rpt``, ``5_2_eco_congestion.rpt``
flat swaps      ``flat``       ``flat.tcl``          ``5_3_flat.odb``, and at a level with blocks ``5_3_flat.v``, ``5_3_flat.spef``, ``5_3_flat_swaps.txt``
finish          ``final``      ``finish.tcl``        ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.gds``, ``6_final_timing.txt``, ``6_final_misses.txt``
hand-off views  ``views``      ``finish.tcl``        ``views/LEVEL.lef``, ``views/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``views/sdc/``, ``views/manifest.json``
lane abstract   ``abstract``   ``abstract.tcl``      ``build/norm_lane/``: ``norm_lane.lef``, ``norm_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``abstract_sdc/``
picture         ``picture``    ``picture.tcl``       ``LEVEL_placed.png``, or ``LEVEL_final.png`` for the routed level
==============  =============  ====================  ============================================================

``load.tcl`` is sourced by every OpenROAD stage and ``backend.tcl`` by the
stages from the clock tree on. ``files.tcl`` lists the RTL of a design file
for synthesis and for make, and ``stream.py`` is the KLayout script of the
stream-out.

Synthesis
~~~~~~~~~

Synthesis reads every flavour of the kit's Liberty at the slow corner, so that
cells named in the RTL are known, but maps to RVT cells only. The RTL is read
with ``read_slang``, the modules of ``design_macros`` and
``design_blackboxes`` stay black boxes, and the design is flattened with ``/``
as the separator. Banks of four or more flops get a clock gate
(``kit_clock_gate``), smaller ones keep their enable multiplexer. ABC maps the
logic for delay against ``synth_clock_period``. Every constant is tied to a
single tie-high or tie-low cell of the level (``hilomap -singleton``), which
placement can split by load, and buffers are inserted with ``kit_buffer``. The
netlist must pass ``check -assert -mapped``.

Floorplan
~~~~~~~~~

The floorplan counts the cell area with every ``DFFHQN`` flop at the area of
its scan twin, since the scan swap follows. With ``core_utilization`` the core
is sized from that area and the macro area, otherwise from the macro array and
its margins. The die is snapped up to ``die_grid``. The macros are placed in
the columns of ``macro_columns``, and the stage fails when the netlist holds a
different number of macros than the columns list. Keep-out strips follow along
every macro edge that carries signal pins, then the pins by ``pin_rules`` and
the tap cells. A pin rule that matches no port, or a port that no rule
matches, stops the stage.

Power grid and scan swap
~~~~~~~~~~~~~~~~~~~~~~~~

The power grid connects ``VDD`` and ``VSS`` globally and builds the core grid
and one macro grid for each entry of ``pdn_macro_halos``. The routing
obstructions of the floorplan are lifted while ``pdngen`` runs, because the
keep-outs would cut the straps that cross them, and are restored afterwards.
Meanwhile each instance of a block in ``block_shape_obstructions`` is
obstructed whole on that layer, which keeps the core grid's straps off it.

The scan swap replaces every ``DFFHQNx*`` flop with its ``SDFHx*`` twin of the
same drive and flavour under the same name, connects ``SE`` to ``scan_en`` and
puts the test enable of every clock gate on ``scan_en``. Other sequential
cells are listed in the log and stay out of the chains. Cells without loads
are removed. The level must have a ``scan_en`` port.

Placement
~~~~~~~~~

Placement reads ``design_sdc`` and stops on any STA warning or error while
reading it. It then checks the macros (fixed, inside the core, on the
manufacturing grid, no overlap). Cells of ``pin_cells`` are held beside their
pins through global placement (on the top, the core reset synchronizer, the
ready gates and each receive slice's control registers), and register groups of ``placement_regions``
are kept in their strips. After global placement the scan flops of each clock
in ``scan_chains`` are ordered along 10 um strips in alternating directions
and cut into chains of equal length. Each chain runs from ``scan_in[i]``
through its flops and a buffer ``scan_out_buffer_i`` to ``scan_out[i]``, and
ends at whichever of its two ends lies nearer that port. Tie cells are split
by load when ``place_tie_separation`` is set. With ``place_clock_model`` the
stage then buffers every port and swaps and copies the clock gates, as the
clock tree stage does otherwise (see below), and times its ideal clocks with
the latencies that the tree will give: a hardened block's clock pin launches
late and captures early by half the span of the block's own tree (the
Liberty view's shortest and longest clock tree path), since the tree balances
the top's registers to the middle of that span; a gate's clock pin leads its
registers by ``place_gate_clock_lead``, and a block gate's leads the top's
registers by that and the middle of the block's tree. The latencies are set
from the start of the stage, so that global placement is timed with them
too. Electrical repair, setup repair without SLVT cells and legalization
follow. With ``place_route_repair`` a last setup repair follows on the
parasitics of a trial global route of the placed level, since placement's
estimate runs each wire straight, also over the blocks, whose obstructions
the router goes around; its routes are dropped afterwards. With ``place_fixed_port_nets`` the net from each input port to its
port buffer is marked do-not-touch, so that the hold repairs of later stages
put their buffers behind the port buffer, on the loads that need them. The stage writes its database and
then fails on any of these: a chain of ``scan_chain_limit`` flops or more, an
unconnected supply pin, a power grid fault, or any line from ``check_setup``
(unconstrained endpoints, unmatched constraints and the like).

Clock tree
~~~~~~~~~~

The clock tree stage times both the slow and the fast corner. Unless
placement did so (``place_clock_model``), it buffers every port, swaps every
clock gate for ``cts_gate``, and splits the registers of each gate into
groups of at most ``cts_gate_fanout``, each driven by a copy of the gate
placed at its centre. When ``cts_block_gates`` is set, the stage
builds the top's own distribution. A spine runs from the clock port to the
crossing at ``cts_root_location``. One root there drives a buffered line along
the channels to each block gate, the first buffer ``cts_feed_spread`` out from
the crossing. A second root drives a trunk of ``cts_feed_cell`` buffers along
the channel between the rows and up and down each channel of
``cts_channels_x``, with a buffer at least every ``cts_trunk_step``. The top's
other sinks are split into taps, and each tap hangs off the last trunk buffer
before it through a line of ``cts_delay_cell`` buffers. A trunk buffer serves
at most ``cts_trunk_fanout`` taps, and copies beside it serve the rest. The
clock pins of ``design_macros`` are taken off the net while
``clock_tree_synthesis`` runs and joined to the nearest leaf of the tree
afterwards. Then the constraints are read again with propagated clocks, and
the lines are trimmed (see below). The stages that every tap of one trunk
buffer has are then moved in front of its branch, the last of them a
``cts_feed_cell``, and the lines are trimmed again. With
``cts_restitch_by_tap`` the scan chains are stitched again tap by tap. Repair
of slew, capacitance, setup and hold closes the stage; with
``cts_route_repair``     1          none                  setup repair follows on a trial global route, as
at placement. With ``cts_trim_reads_sdc`` the constraints are read again
after each trim (after the tree, at global route and in the ECO), because
the port budgets count from the register at the clock's mean arrival, which
the trim moves.

The trim is one procedure in ``backend.tcl``, run after the tree on placement
parasitics, at global route on global-route parasitics and in the ECO once on
extracted ones. Buffers go in front of each block gate whose block clock pin
is more than half of ``cts_delay_step`` earlier than the latest pin of the
first round. After the tree only, stages go in front of the gates' root while
the latest tap is more than a step late against the mean arrival at the
blocks' registers, and in front of the taps' root while even the latest tap is
more than one and a half steps early. Then stages are added to or taken from
each tap's line until the mean arrival at its registers lies within half a
step of the blocks'. The trim inserts and removes buffers with the resizer's
``insert_buffer`` and ``remove_buffers``, because edits made directly in the
database during an incremental global route leave the parasitics estimate in
a state in which every later repair stops (EST-0104).

Routing
~~~~~~~

Global routing stops on any overflow. It repairs slew and capacitance on
global-route parasitics first, since that repair also stops after an
incremental route. With ``cts_block_gates`` it then trims the block gates and
the taps again on global-route parasitics. It repairs setup and hold, routes the changes
incrementally, and repairs setup once more, because on the top the hold
buffers' legalization and the reroute of the moved nets took setup from
-8.2 to -40.7 ps (runs/r16). It writes the worst setup slack at SS and the worst hold slack
at SS and FF to ``5_1_grt_slack.txt``. The detailed route stage starts only
when these are at least ``route_min_setup_slack`` and
``route_min_hold_slack``, and otherwise exits with an error. It fills the rows
before routing, since the decap cells carry M1 shapes, offering every filler
in all three flavours. Router markers, antenna violations and nets without
wires are written to ``5_route_misses.txt`` and do not stop the stage, so that
a level with misses still reaches its GDS.

ECO
~~~

The ECO stage extracts the routed level with OpenRCX in an OpenROAD session
of its own, because extraction drops the router's patches from the database
it runs on, and reads the SPEF into a session that holds the unextracted
routed database. When setup and hold are met at SS and FF and no pin is over
its slew, capacitance or fanout limit, or when ``eco_repair`` is 0, it copies
``5_route.odb`` to ``5_2_eco.odb`` unchanged. Otherwise it sets the resizer's
parasitics source to detailed routing, so that every net the repair leaves
alone keeps its extracted parasitics. The global router is started on the
routed level and closed again at once, because its callbacks on every edit
need its grid. The repair then runs in five steps:

1. Hold buffers come out of failing setup paths. A buffer named by the hold
   repair is a candidate when the worst setup slack through it is under the
   ECO's setup margin; candidates are taken worst first, and one goes when
   the worst hold slack through it at any corner, less its own least delay
   and 3 ps, still keeps the hold margin. The slack is read again after each
   removal, so a chain loses only as many buffers as its hold allows. The
   netlist is edited directly, because the resizer's ``remove_buffers`` stops
   on the routed level where it builds the joined net from global routes that
   do not reach the new loads (GRT-0703); an incremental global route then
   gives the joined nets their routes.
2. On a level with block gates, the gates take the ``cts_gate`` cell, the
   taps' line stages of ``cts_delay_cell`` go one size down (BUFx4 to BUFx2),
   and the clock lines are trimmed once on the extracted arrivals (see the
   trim above). Every line stage toggles at the clock rate, and the smaller
   stages took 0.44 mW off the top's idle power of runs/r15 before the trim. The buffers a trim adds stand beside the gate or tap head that
   they extend, so their unextracted nets are short.
3. Pins over the slew limit less ``repair_slew_margin`` get their drivers
   swapped for the next larger size of their kind, in up to three rounds, and
   a load pin still over it gets BUFx4f repeaters on the way from its driver,
   since on a long net most of the slew is the wire's own. They follow an
   L-shaped path from the driver to the loads, over a corner off the blocks,
   one for every 100 um of it, each at the point of the path nearest its
   even share (within 80 um along it) that lies off every block, because a
   legalizer moved buffers placed on a lane up to 80 um. One buffer halfway
   left its own input at 427 ps on a 223 um net (runs/r16). The margin is
   needed because the reroute gives every net new wires.
4. Setup is repaired by sizing and threshold swaps, and hold with buffers.
   The ECO's setup margin is ``repair_setup_margin`` plus 20 ps, because the
   reroute moved the worst setup by 15.6 ps on the top (runs/r15).
5. The unchanged cells are locked around the legalization, inside an
   incremental global route that gives the changed nets their guides.

Every net then loses its wires and keeps its guides, and the router routes
the level again from them. With the untouched nets kept as routed, the router
still worked over the whole die and stopped on a register beside a resized
one without a pin access point (DRT-1231, runs/r14); routing from the guides
computes every pin's access afresh, at the cost of a full detailed route.
A net that the routed level's marker report names gets guides on the
marker's layer and the one above over the whole span of its guides there,
because on the top two nets were shorted against a lane's M6 shapes in every
pass, where their guides climbed to M7 at a wall of those shapes. That cleared
the nets named, and the next net took the same wall (runs/r15, r19, r20), so
every net whose guides change between a block-shape layer and the routing
layer above it in a tile that holds an end of such a shape along the layer's
direction gets both layers over that tile and its two neighbours along the
layer (``widen_guides_at_obstruction_edges``), where the via can stand clear
of the shape; on the routed top of runs/r21 that is 56 tiles on 34 nets,
the marked net among them, and the ECO's reroute there ended with no marker.
A net with two or more pins and neither wires nor guides after the
incremental global route gets one guide over its pins' box, grown by a tile,
on M2 to M4 and one over each pin's tile on M1
(``guide_unguided_nets``): a clock stage that the trim takes out of a routed
level drops the wires and guides of the net ahead of it, the incremental
global route does not route that net again, and the router leaves a net
without guides unrouted with no warning (two tap lines in runs/r21). The level
is then extracted again and its figures printed, and a session of its own
swaps threshold flavours on the extracted level. With ``cts_block_gates`` it
first brings the blocks' clock pins within 4 ps of each other: a cell that
clocks the latest block alone goes one flavour faster, or one that clocks the
earliest alone one flavour slower, whichever leaves the smaller spread, and a
swap that makes hold worse than before the trim and negative, or adds a pin
over the slew limit, is taken back. The trim before the reroute works on parasitics that the reroute
changes, and on the top of runs/r24 the pins spread 29.6 ps as trimmed and
51.6 ps once extracted again. Then the drivers of pins over the
slew limit go one flavour faster in up to two rounds, and on each path under
the setup margin the cell with the longest stage delay goes one flavour
faster, round by round, unless that makes hold worse than before the session
and negative. A flavour keeps the cell's outline and pins, so the routing
stays valid. The swaps are made by ``dbInst swapMaster`` alone, with no global
route and no resizer call, because the resizer's ``replace_cell`` dropped the
wires of the nets around the cells it swapped (runs/r15). The session fails if
any cell changed kind or size or a net lost its wires. It was added because
the reroute of run 11 (runs/r15) left eight endpoints behind buffers whose
nets had no parasitics when the repair sized them. A third session runs
when a net is left without wires: with the other wires kept its router worked
over the whole die and did not complete on the top of runs/r15, and stopped
on a pin of an untouched net (DRT-1231) in runs/r21, so it now routes the
level again from every net's guides. A fourth session
runs only when the router left markers: the marked nets get the same wider
guides and the level is routed again from its guides, at the cost of another
full detailed route. The session
that routes nets left without wires gives them guides the same way first. A stop in it is a
miss, and the database of the sessions before stays. The markers are counted
on the last route's report.

Pins still over the slew limit after these sessions get up to two slew rounds,
each in sessions of their own, before the marker session. A round extracts the
level again, sizes up the drivers of the pins over the limit (the limit
itself, not less the margin) and puts ``BUFx4f`` repeaters before the loads
still over it, as the repair above does, legalizes the new and resized cells
with every other cell locked, and takes the wires off the nets that it
touched. A second session routes the level again from every net's guides: with
the other wires kept, the router computed pin access for the touched nets'
pins only and stopped after its first pass on a register's pin 160 um from any
changed cell (DRT-1231, tried on the finished level of runs/r22). A round runs
only when a pin is over the limit, and a stop in it is a miss. The
rounds were added because the reroute from guides gives long wires new
neighbours: on the top of runs/r22 a net kept its 166.8 um on M7 and went from
20.0 fF extracted before the ECO to 44.7 fF after it, 39.7 fF of that coupling
to the two nets on the tracks beside it, and 18 pins that the repair had left
within its margin ended up to 38 ps over the limit.

Every session of the ECO and the finish stage reads the constraints after the
parasitics, as sign-off does. The port budgets count from the register at the
clock's mean arrival, which the constraints pick when they are read; read
before the parasitics, they took another register, and the flow's setup on
the routed top of runs/r15 was 9.4 ps better than sign-off's. Router markers, antenna
violations and nets without wires are written to ``5_2_eco_misses.txt`` and
left to sign-off, as after routing, since a failed stage loses its database
to make.

Setup is not repaired by buffering, and capacitance is not repaired: those
repairs build their trees from global routes, and on the routed top a global
route rebuilt from the routed database's guides does not reach every pin
(RSZ-0074), while without one they crashed in the router (runs/r14).

Flat swaps
~~~~~~~~~~

The top's flow times the lanes by their Liberty views, which can read a path
into a lane better than the lanes' netlists do. On the top of runs/r25 the
path from ``u_rx_slice5/main_valid`` into ``u_lane5/rx_tready`` read -6.6 ps
at SS flat, below the flow's worst path (+10.2 ps). This stage writes the ECO
database's netlist and extracted parasitics and times them in sta with the
lanes' netlists and SPEF, loaded as the flat-timing check loads them (see Flat
timing and port slack). On each path under ``FLAT_MARGIN`` (10 ps), the top
cell with the longest stage delay goes one flavour faster, round by round,
and the swaps are applied to the database by ``dbInst swapMaster``, which
keeps every wire. A level without blocks passes through unchanged.

Finish and views
~~~~~~~~~~~~~~~~

The finish stage writes the final database, DEF and netlist (without fillers,
decaps and taps) before extraction, since extraction drops the router's
patches. It then extracts ``6_final.spef``, writes the timing report and
streams the GDS with KLayout. Library cells are filled from the kit's GDS,
hardened blocks from ``final_block_gds``, and a cell left without layout fails
the stream-out unless ``final_black_boxes`` names it. Setup and hold at SS and
FF, slew, capacitance and fanout limits, clock insertion and skew against
``cts_max_insertion`` and ``cts_max_skew``, and the SLVT share against
``final_max_slvt_pct`` are written to ``6_final_misses.txt``. They do not stop
the stage, and sign-off judges them.

The hand-off views are written by the same script, one OpenROAD session for
each value of ``CORNER``. With ``CORNER=lef`` it writes the abstract, whose
obstructions are widened to the whole block so that a parent's straps and
wires keep off its margins. With ``SS``, ``TT`` or ``FF`` it copies every
``constraints/LEVEL.*.sdc`` to ``views/sdc/`` without its ``set_driving_cell``
lines, which would add the clock port's driver to every arc, and writes the
Liberty of that corner from ``6_final.spef`` and the copy of ``design_sdc``.
The script names the views after ``design_top`` and make after ``LEVEL``, so
the two must be the same. The lane's abstract for a top built before the lane
is routed is written in the same way from ``3_placed.odb`` with estimated
parasitics.

Reruns
~~~~~~

Each stage has a hash file beside its outputs, which holds the sha256 of its
inputs and is rewritten only when that hash changes. Make compares the stage's
outputs with the hash file, so an edit that leaves every input's content as it
was reruns nothing. ``COMMON`` stands for ``flow/scripts/load.tcl``, the
level's configuration and ``build/kit/kit.hash``. ``BACKEND`` stands for
``backend.tcl``, ``COMMON``, the level's SDC files, the hardened blocks' views
and ``build/kit/rc.tcl``.

======================  ============================================================
Hash file               Content
======================  ============================================================
``build/kit/kit.hash``  ``flow/kit/kit.tcl`` and the value of ``$FLOW_HOME``
``synth.hash``          design file, its RTL files, ``synth.tcl``, ``files.tcl``, configuration, ``kit.hash``
``floorplan.hash``      ``1_synth.v``, ``floorplan.tcl``, ``COMMON``, hardened blocks' views, ``build/kit/tracks.tcl``
``pdn.hash``            ``2_floorplan.odb``, ``pdn.tcl``, ``COMMON``
``scan.hash``           ``2_pdn.odb``, ``scan.tcl``, ``COMMON``
``place.hash``          ``2_scan.odb``, ``place.tcl``, ``COMMON``, the level's SDC files, hardened blocks' views, ``build/kit/rc.tcl``
``cts.hash``            ``3_placed.odb``, ``cts.tcl``, ``BACKEND``
``grt.hash``            ``4_cts.odb``, ``grt.tcl``, ``BACKEND``
``route.hash``          ``5_1_grt.odb``, ``5_1_grt_slack.txt``, ``route.tcl``, ``BACKEND``
``eco.hash``            ``5_route.odb``, ``eco.tcl``, ``BACKEND``, the value of ``$FLOW_HOME``
``flat.hash``           ``5_2_eco.odb``, ``flat.tcl``, the flat-timing loader, ``BACKEND``, the blocks' netlist and SPEF, ``FLAT_MARGIN``
``final.hash``          ``5_3_flat.odb``, ``finish.tcl``, ``stream.py``, ``BACKEND``, hardened blocks' GDS, the value of ``$FLOW_HOME``
``views.hash``          ``6_final.odb``, ``6_final.spef``, ``finish.tcl``, ``BACKEND``
``abstract.hash``       the lane's ``3_placed.odb``, ``abstract.tcl``, ``load.tcl``, the lane's configuration and SDC files, ``kit.hash``
======================  ============================================================


Make targets
------------

A stage target builds the level given by ``LEVEL`` up to that stage and every
stage before it that is out of date.

=============================  ============================================================
Target                         Builds or runs
=============================  ============================================================
``kit``                        the kit set-up in ``build/kit``
``synth`` ... ``place``        a stage of one level: ``synth``, ``floorplan``, ``pdn``, ``scan``, ``place``
``cts`` ... ``final``          a stage after placement: ``cts``, ``grt``, ``route``, ``eco``, ``final``
``views``                      the LEF and the Liberty at SS, TT and FF of the routed level, the SDC copies and the manifest
``manifest``                   the manifest of the views alone (see Manifest)
``picture``                    ``LEVEL_placed.png``; ``make build/LEVEL/LEVEL_final.png`` draws the routed level
``abstract``                   the lane's abstract and Liberty from its placement
``lane-synth``, ``top-synth``  synthesis of the lane or the top
``lane-place``                 the lane through placement, with its picture
``lane-abstract``              the lane through placement, with its abstract
``lane-final``                 the lane to GDS, with its views
``top-place``                  ``lane-final`` (or ``lane-abstract`` with ``LANE_VIEW=abstract``), then the top through placement with its picture
``top-final``                  ``lane-final``, then the top to GDS with its views
``clean-level``                removes ``build/LEVEL``
``flow-generic-check``         the check that no stage script names a level or an instance
``sim-checks``                 ``scan-sim`` and ``reset-sim`` at both levels on the final netlists
``timing-checks``              ``flat-timing``, ``clock-tree-check``, ``stage-margins`` at both levels, ``cell-mix``
``port-slack``                 worst slack by port group of each level at SS, TT and FF, for the integration notes
``top-estimate``               netlist and estimated SPEF of the placed top for ``flat-timing``
``power-rc``                   ``idle-power`` and ``rc-correlation``
``signoff``                    ``top-final``, the ``signoff`` command at both levels, then every own check
``test``                       the test command: the steps of ``CI_STEPS``, closing with a count of passed and failed steps
``model``                      the Murphi models
=============================  ============================================================

=====================  ===============  ============================================================
Variable               Default          Meaning
=====================  ===============  ============================================================
``LEVEL``              ``norm_lane``    level to build, also the name of its configuration and build folder
``OUT``                ``build/LEVEL``  build folder of the level
``NUM_THREADS``        4                threads of floorplan, power grid, scan swap, views, abstract and picture
``PLACE_THREADS``      8                threads of placement
``BACKEND_THREADS``    8                threads of the stages from the clock tree to finish
``LANE_VIEW``          ``final``        views of the lane that the top is built on: ``final`` (routed) or ``abstract`` (placed)
``SIGNOFF_FLAGS``      none             flags of the ``signoff run`` of ``make signoff``; ``--release`` applies the release bars
``PLACE_CLOCK_MODEL``  0                1 builds the top with the placement clock model (runs/r19), the setup repairs on trial global routes and the constraints read again after each trim (runs/r20); kept in ``build/norm_top/options.txt``, a stage input
=====================  ===============  ============================================================

Runs repeat exactly at a fixed thread count. The release build of runs r18
ran the lane at eight threads, the top's placement, tree and global route at
eight and its detailed route and ECO at fourteen (``make cts grt
LEVEL=norm_top``, then ``make top-final BACKEND_THREADS=14``), as runs r17
did, and repeated the figures of runs r17 at every stage it reached. The
whole build of both levels takes about five hours on fifteen cores: the lane
about 25 minutes alone, the top's placement, tree and global route 34
minutes, its detailed route stage 1 h 50 min, its ECO 1 h 52 min (it
routes the touched nets in passes over the whole die), finish and views 5
minutes, the lane's ``signoff run --release`` 23 minutes beside the top's
placement, and the top's ``signoff run --release`` 42 minutes, most of it in
the DRC.

Hardened blocks
~~~~~~~~~~~~~~~

The top is built on the lane's views, which the Makefile names. With
``LANE_VIEW=final`` these are the routed lane's Liberty in
``build/norm_lane/views/``, the top's copy of the lane's LEF in
``build/norm_top/norm_lane.lef``, which leaves out the lane's M6 obstruction,
and ``build/norm_top/norm_lane_shapes.lef``, the lane's own M6 shapes written
from its final database. The floorplan turns those shapes into obstructions
(``block_shape_obstructions``). With ``LANE_VIEW=abstract`` the top uses the
abstract and Liberty from the lane's placement. The lane's ``6_final.gds``
enters the hash of the top's finish stage.

Configuration
-------------

``load.tcl`` takes the level from the environment variable ``LEVEL``, sets
``out`` to ``build/LEVEL``, sources ``build/kit/kit.tcl`` and then
``flow/config/LEVEL.tcl``, and sets the thread count from ``NUM_THREADS``.
Synthesis does the same in Yosys. No default is set anywhere else: a key that
a stage reads must be in the configuration, unless the script tests for it, in
which case the table gives what happens without it. Lengths are in um and
times in ps. A layer range such as ``M2-M6`` is given as OpenROAD takes it.

=================  =====================================  ============================================================
Environment        Read by                                Meaning
=================  =====================================  ============================================================
``LEVEL``          every stage                            level to build
``NUM_THREADS``    every OpenROAD stage                   thread count
``FLOW_HOME``      kit set-up, ``load.tcl``, ECO, finish  the installed flow, whose ``platforms/asap7`` holds the kit, the Liberty message suppressions and the extraction rules
``CORNER``         views, abstract                        ``lef``, ``SS``, ``TT`` or ``FF``: the view that one session writes
``PICTURE_STAGE``  picture                                ``placed`` (default) or ``final``
``LANE_VIEW``      the top's configuration                ``abstract`` selects the lane's views from placement
=================  =====================================  ============================================================

Design
~~~~~~

==========================  ========  ========  ============================================================
Key                         Unit      Default   Meaning
==========================  ========  ========  ============================================================
``design_top``              module    required  top module; also names the views, the GDS top cell and the SDC files ``constraints/design_top.*.sdc``
``design_json``             path      required  design file whose ``files`` list synthesis reads
``design_sdc``              path      required  the flow's SDC, read from placement on and for the Liberty views
``design_macros``           modules   required  memory macros: black boxes in synthesis, clock pins joined to the tree's leaves after the tree is built
``design_blackboxes``       modules   required  hardened blocks: black boxes in synthesis, clocked through their own trees in the clock summaries
``design_block_lefs``       paths     required  LEF of the hardened blocks, read after the kit's and given to the stream-out
``design_block_libs(c)``    path      none      Liberty of the hardened blocks at corner ``c`` (``ss``, ``tt``, ``ff``); ``ss`` also gives the blocks' clock tree paths
``design_flow_exceptions``  commands  none      SDC commands run after ``design_sdc`` each time the constraints are read from the clock tree on; not in the views
==========================  ========  ========  ============================================================

Synthesis
~~~~~~~~~

======================  ====  ========  ===============================
Key                     Unit  Default   Meaning
======================  ====  ========  ===============================
``synth_clock_period``  ps    required  delay target of the ABC mapping
======================  ====  ========  ===============================

Floorplan
~~~~~~~~~

============================  =============  ==================================  ============================================================
Key                           Unit           Default                             Meaning
============================  =============  ==================================  ============================================================
``core_utilization``          fraction       core from the macro array           cell area with scan flops plus macro area over core area; without it the core is the macro array with its margins and column gaps
``core_aspect``               ratio          required with ``core_utilization``  core height over width
``core_margin``               um, {x y}      required                            space between die and core on each side
``die_grid``                  um, {x y}      required                            die width and height are rounded up to multiples of these
``macro_columns``             list           required                            columns from west to east, each ``{orientation {instances from bottom to top}}``
``macro_margins``             um, {w s e n}  required                            space between the core edges and the macro array; columns are centred between south and north
``macro_column_gap``          um             columns flush                       gap between columns, which are then centred; without it the columns are spread flush to the west and east margins
``macro_row_gap``             um             required                            gap between macros in a column
``macro_keepout``             um             required                            width of the strip along every macro edge with signal pins, kept free of cells and of wires below the pins' layer; 0 for none
``macro_grid``                um, {x y}      required                            grid of the macro origins; the first macro of a column is snapped up and later ones down
``block_shape_obstructions``  triples        none                                ``master lef layer``: that layer's obstructions in ``lef`` become routing obstructions over each instance of ``master``, less those over its signal pins
``block_shape_tile``          um             0 (off)                             each of those obstructions is widened along its layer's direction to whole tiles of this size from the die's origin, within the block and off its pins, so that the global router counts the tracks that a narrow shape blocks; the global router's tile (15 M3 tracks, 0.57 um)
``pin_layers``                layers         required                            ``{horizontal vertical}`` pin layers
``pin_rules``                 list           required                            ``{edge {reference fraction} {reference fraction} {ports}}``: the ports matching the glob patterns, not placed by an earlier rule, in order along the edge between the two points; a reference is ``die`` or an instance
============================  =============  ==================================  ============================================================

Power grid
~~~~~~~~~~

======================  ======  ========  ============================================================
Key                     Unit    Default   Meaning
======================  ======  ========  ============================================================
``pdn_pins``            layers  required  layers of the core grid that become the block's supply pins
``pdn_stripes``         list    required  ``add_pdn_stripe`` arguments of the core grid, one entry a stripe
``pdn_connects``        list    required  ``add_pdn_connect`` arguments of the core grid
``pdn_macro_halos``     pairs   required  ``{orientations} {halo}``: one macro grid over the macros of those orientations, halo in um as left, bottom, right, top
``pdn_macro_stripes``   list    required  ``add_pdn_stripe`` arguments of every macro grid
``pdn_macro_connects``  list    required  ``add_pdn_connect`` arguments of every macro grid
======================  ======  ========  ============================================================

Scan and placement
~~~~~~~~~~~~~~~~~~

=============================  ========  =============  ============================================================
Key                            Unit      Default        Meaning
=============================  ========  =============  ============================================================
``scan_chains``                pairs     required       ``clock {indices}``: the chains of that clock's scan flops, by index of ``scan_in`` and ``scan_out``
``scan_chain_limit``           flops     required       a chain of this many flops or more fails placement
``scan_end_excluded``          patterns  required       instances that must not end a chain, such as a synchronizer's first stage; they move ahead of the last other flop
``route_signal_layers``        layers    required       signal routing layers, from placement on
``route_clock_layers``         layers    required       clock routing layers, from placement on
``place_density``              fraction  required       target density of global placement
``place_setup_margin``         ps        required       setup margin of the repair after placement
``place_tie_separation``       um        no tie repair  each load of a tie cell gets a tie cell of its own at this separation
``place_repair_held_ports``    pairs     none           ``port value``: ports held by case analysis in ``design_sdc``, freed for the electrical repair after placement, since the resizer leaves a constant net alone
``place_clock_model``          1         none           port buffers and gate copies at placement (with ``cts_gate``, ``cts_gate_fanout`` and ``cts_gate_extent``), and ideal clocks timed with the tree's latencies at the blocks' and the gates' clock pins
``place_gate_clock_lead``      ps        -              how far a clock gate's clock pin leads its registers after the tree; required with ``place_clock_model``
``place_route_repair``         1         none           a last setup repair after placement on the parasitics of a trial global route, whose routes are dropped afterwards
``place_fixed_port_nets``      1         none           each input port's net to its port buffer is do-not-touch from placement on
``place_design_margins``       1         none           the electrical repair after placement keeps ``repair_slew_margin`` on slew and capacitance, as the later stages do, so that placement buffers the long wires that the tree stage would
``design_repair_on_route``     1         none           the electrical repairs after placement (once before and once after its setup repairs) and in the tree stage see a trial global route, whose routes are dropped afterwards
``place_port_clock_derate``    ps        none           ideal clock latency of each clock, late by this much and early by as much, which reaches only the port budgets, since every register and gate clock pin has a latency of its own; it stands for the derate on the port reference's and the capturing register's arrivals, which get no common path credit
``pin_cells``                  pairs     none           ``ports {cells}``: cells held beside each matching port through global placement; ``driver`` is the port's driver, ``{cone NET}`` all logic behind ``NET``, anything else a cell pattern
``placement_regions``          list      none           ``{name instance edge depth {seeds}}``: a strip of ``depth`` um along that edge of the instance, holding the seed registers, the registers they reach through logic or through a clock gate and the logic that only these load, through global placement
=============================  ========  =============  ============================================================

Clock tree
~~~~~~~~~~

The keys from ``cts_block_gates`` down are read only when ``cts_block_gates``
is set, which the top does.

================================  =========  ====================  ============================================================
Key                               Unit       Default               Meaning
================================  =========  ====================  ============================================================
``cts_clock_port``                port       required              the clock port of the tree; clock arrivals in every later stage count from its loads
``cts_macro_clock_pin``           pin        required with macros  clock pin of the ``design_macros`` instances
``cts_wire_layer``                layer      required              layer whose RC the clock wires are estimated with
``cts_gate``                      cell       required              clock gate that replaces every ``kit_clock_gate``
``cts_gate_fanout``               sinks      required              most registers behind one copy of a gate
``cts_gate_extent``               um         count only            a group behind a gate copy also spans at most this in x and y
``cts_args``                      arguments  required              arguments of ``clock_tree_synthesis``
``cts_clock_nets``                nets       none                  nets given to ``-clk_nets``, together with the taps' nets
``cts_restitch_by_tap``           0 or 1     0                     stitch the scan chains again tap by tap after the tree
``cts_route_repair``              1          none                  a last setup repair of the tree stage on the parasitics of a trial global route, whose routes are dropped afterwards
``cts_trim_reads_sdc``            1          none                  read the constraints again after each trim of the clock lines, so that the port budgets follow the trimmed tree
``cts_port_hold_behind_buffers``  1          none                  after the hold repair, hold buffers between an input port and its port buffer move behind the port buffer onto the branches that need them, where the other branches keep the hold margin without them, and the port's net becomes do-not-touch
``cts_block_gates``               pattern    none                  clock gates that each drive one hardened block's clock pin; setting it builds the trunk, taps and trimming
``cts_block_clock_pin``           pin        required with blocks  clock pin of the hardened blocks
``cts_root_location``             um, {x y}  -                     place of the root buffers, at a channel crossing
``cts_root_cell``                 cell       -                     root buffer
``cts_feed_cell``                 cell       -                     buffer of the spine, the gates' lines and the trunk
``cts_feed_distance``             um         -                     distance between the buffers of the spine and the gates' lines
``cts_feed_spread``               um         -                     distance of the first buffer of each gate's line from the crossing
``cts_trunk_step``                um         -                     longest distance between two trunk buffers
``cts_trunk_fanout``              taps       -                     taps that one trunk buffer drives; copies beside it drive more
``cts_taps``                      taps       -                     the top's other sinks are split into groups of at most their count over this
``cts_tap_extent``                um         -                     most extent of a tap's group in x and y
``cts_delay_cell``                cell       -                     buffer of the taps' lines and of the gates' trimming
``cts_delay_stages``              stages     -                     stages of each tap's line before trimming
``cts_delay_step``                ps         -                     delay of one stage as trimming takes it; pins and taps are trimmed to within half of it
================================  =========  ====================  ============================================================

Repair and routing
~~~~~~~~~~~~~~~~~~

==========================  ========  ========  ============================================================
Key                         Unit      Default   Meaning
==========================  ========  ========  ============================================================
``repair_setup_margin``     ps        required  setup margin of the repairs after the tree, at global route and in the ECO
``repair_hold_margin``      ps        required  hold margin of the same repairs
``repair_slew_margin``      %         required  slew and capacitance margin of the same repairs
``repair_max_wire_length``  um        none      longest wire between repeaters in the electrical repair after the tree; none leaves it to the repair's own estimate
``design_max_fanout``       loads     none      fanout limit of every repair from placement on, set after the flow constraints; sign-off does not read it (the lane's flow constraints set 32 themselves)
``route_adjustment``        fraction  required  share of the signal layers' routing resources that global routing leaves unused
``route_min_setup_slack``   ps        required  detailed routing starts only from at least this setup slack at SS
``route_min_hold_slack``    ps        required  detailed routing starts only from at least this hold slack at SS and FF
``eco_repair``              0 or 1    1         0 passes a level that misses setup or hold through the ECO stage unrepaired
==========================  ========  ========  ============================================================

Finish
~~~~~~

======================  ========  ========  ============================================================
Key                     Unit      Default   Meaning
======================  ========  ========  ============================================================
``cts_max_insertion``   ps        required  clock insertion above this is a miss
``cts_max_skew``        ps        required  clock skew above this is a miss
``final_max_slvt_pct``  %         required  SLVT share of the cells above this is a miss
``final_block_gds``     paths     required  GDS of the hardened blocks, which replaces their abstracts in the stream-out
``final_black_boxes``   patterns  required  cells that may stream out without layout, joined into one regular expression
======================  ========  ========  ============================================================

The configurations also set helper variables that no script reads:
``max_routing_layer`` in both and ``lane_views`` in the top's.

Kit set-up
----------

``make kit`` runs ``flow/kit/kit.tcl`` with ``tclsh``, which reads the ASAP7
platform under ``$FLOW_HOME/platforms/asap7`` and writes ``build/kit``. Its
hash holds the script and the value of ``$FLOW_HOME``, and it is computed
again whenever a stage is made, so a changed platform path regenerates the kit
and every stage after it. The set-up stops when a file it needs is missing.

- ``lib/``: the NLDM Liberty of the AO, INVBUF, OA, SIMPLE and SEQ families in
  RVT, LVT and SLVT at SS, TT and FF, unpacked. Exactly one file must match
  each family, flavour and corner. The memory's Liberty is typical only, so
  every corner reads the same file.
- ``kit.tcl``: the variables below.
- ``rc.tcl``: the layer and wire RC of the platform for estimated parasitics,
  with M8 and M9 added, since the platform gives them no resistance, which
  stops drop analysis.
- ``tracks.tcl``: the platform's tracks of M1 to M9.

====================  ============================  ============================================================
Variable              Value                         Meaning
====================  ============================  ============================================================
``kit_libs(c)``       ``lib/`` files                Liberty of every flavour at corner ``c`` (``ss``, ``tt``, ``ff``)
``kit_rvt_libs(c)``   ``lib/`` files                RVT Liberty at corner ``c``, which synthesis maps to
``kit_macro_libs``    ``fakeram_256x64.lib``        memory Liberty, read at every corner
``kit_macro_cells``   ``fakeram_256x64``            memory cells
``kit_tech_lef``      ``asap7_tech_1x_201209.lef``  technology LEF
``kit_cell_lefs``     R, L, SL cell LEF             cell LEF of the three flavours
``kit_macro_lefs``    ``fakeram_256x64.lef``        memory LEF
``kit_gds``           R, L, SL cell GDS             cell layouts for the stream-out
``kit_dont_use``      patterns                      cells the flow never picks
``kit_site``          ``asap7sc7p5t``               row site
``kit_row_height``    0.270 um                      row height
``kit_site_width``    0.054 um                      site width
``kit_tap_cell``      ``TAPCELL_ASAP7_75t_R``       tap and end cap
``kit_tap_distance``  25 um                         tap distance
``kit_tie_high``      ``TIEHIx1_ASAP7_75t_R H``     tie-high cell and pin
``kit_tie_low``       ``TIELOx1_ASAP7_75t_R L``     tie-low cell and pin
``kit_buffer``        ``BUFx2_ASAP7_75t_R A Y``     buffer and its pins
``kit_clock_gate``    ``ICGx1_ASAP7_75t_R``         clock gate of synthesis
``kit_scan_flop``     ``SDFHx1_ASAP7_75t_R``        scan flop
``kit_fill_cells``    fillers and decaps            RVT names, offered in all three flavours
``kit_layers``        M1 to M9                      routing layers, bottom to top
``kit_supply``        ``VDD 0.63 VSS 0.0``          supply nets and voltages in V
====================  ============================  ============================================================

The kit restricts the flow in these ways:

- Cells of fractional drive (``*x1p*`` and ``*xp*``) are never used.
- ``SDF*`` and ``ICG*`` are never picked by synthesis or repair, because the
  flow places scan flops and clock gates itself.
- ``DFFHQx4`` is never used, since it has no scan twin.
- Synthesis maps to RVT at the slow corner, and the repair after placement
  leaves SLVT cells out. SLVT is left to the stages after the clock tree.
- Only the memory ``fakeram_256x64`` is known as a macro, and it has a typical
  view only and no layout, so it stays a black box in the GDS.

Stage margins
-------------

Each stage's margin is the setup margin that the stage repairs to, as the
level's configuration records it (``flow/config/norm_lane.tcl`` and
``flow/config/norm_top.tcl``). The check reads it from there, so the margin
it judges is the one the stage applies.

=========================  ====  =====  ============================================================
Key                        Unit  Value  Stage, and what 95% of the endpoints must stay within
=========================  ====  =====  ============================================================
``place_setup_margin``     ps    20     setup repair after placement; loss from placement to route
``repair_setup_margin``    ps    10     setup repair after the tree and at global route; loss from the tree to route
=========================  ====  =====  ============================================================

Neither level meets these margins at 95% (see the pending list and the
README's table of targets for the figures).

``make stage-margins`` measures the losses on the lane, and ``make
stage-margins STAGE_LEVEL=norm_top`` on the top, whose report goes to
``build/norm_top/checks/stage_margins.txt``. ``scripts/timing_stage_slack.tcl`` runs once a
stage, at SS in functional mode with the functional SDC:

1. At route it reads ``6_final.odb`` with ``6_final.spef`` and propagated
   clocks, and lists the ``STAGE_ENDPOINTS`` (1,000) worst setup endpoints.
2. At the clock tree it reads ``4_cts.odb`` with placement parasitics,
   clock wires on ``cts_wire_layer`` and propagated clocks, and reports the
   slack of the same endpoints.
3. At placement it reads ``3_placed.odb`` with placement parasitics and ideal
   clocks, and with the placement clock model when the level's placement
   had it (``place_clock_model``), so that each stage is timed as the flow
   timed it. A stage whose last setup repair saw a trial global route
   (``place_route_repair``, ``cts_route_repair``) is timed on a global route
   of its database instead of placement parasitics.

With ``STAGE_REFERENCE=grt`` the worst endpoints are taken at global route
instead, to judge a change before detailed routing: the script reads
``5_1_grt.odb``, routes the nets globally again (the database holds no
routes) and estimates their parasitics, and the report goes to
``stage_margins_grt.txt``. A fresh global route differs from the stage's
own after its incremental routes (on runs/r18 -36.8 ps at the worst
endpoint against the stage's +10.3 ps), so such figures compare runs with
each other, not with the stage's log.

``scripts/timing_stage_margins.tcl`` then takes the loss of each endpoint as
the earlier stage's slack less the routed one. A stage passes when at least
``STAGE_MARGIN_SHARE`` (95%) of the endpoints lose no more than its margin,
and an endpoint that the earlier stage does not have counts as over. The
report goes to ``build/norm_lane/checks/stage_margins.txt`` with the 50th,
90th, 95th and 99th percentiles and the largest loss. ``STAGE_MARGIN_PLACE``
and ``STAGE_MARGIN_CTS`` on the make command line replace the recorded
margins, and ``LANE_STAGES`` points the check at another build folder of the
lane. A margin missing from the level's configuration fails the check.

Flat timing and port slack
--------------------------

``make flat-timing`` times the top at SS, TT and FF in ``sta``, one session
a corner, with each lane instance linked to the lane's final netlist and read
with the lane's SPEF (``read_spef -path``), so that paths across the lane
boundary meet the lanes' real registers. Setup is checked at SS and TT and
hold at every corner; ``FLAT_MIN_SLACK`` is the least slack that passes (0).
The report, ``build/norm_top/checks/flat_timing_CORNER.txt``, lists the ten
worst paths of the whole design and of each direction across the boundary.

The port budgets count from the mean clock arrival at the level's registers,
as the constraints ask (``at_mean_arrival``). Sign-off reads the layout, in
which the lanes and the memories are blocks whose clock pins are left out of
that mean. A netlist session sees the lanes' registers as registers of the
design, so ``scripts/timing_load.tcl`` leaves the pins inside the lanes and
those of memories out of the register list while the constraints are read,
and restores it afterwards. On the top and the lane of runs/r17 the sessions
then take the same reference registers as sign-off's effective SDC at every
corner; the reports name them. Without it a lane register at 534.7 ps became
the reference of every top port at SS, and the receive inputs missed by
10.5 ps.

``make port-slack`` writes the worst setup and hold slack of each port group
of both levels to ``build/LEVEL/checks/port_slack_CORNER.txt``, in the same
sessions, for the integration notes. A group without a constrained path fails
it; the resets have no hold check by the constraints.

Manifest
--------

``make views`` writes ``views/manifest.json`` once the views exist, so ``make
lane-final`` and ``make top-final`` write one for each level. ``make
manifest`` writes it alone. It only reads the views and builds nothing, so
``OUT`` can point it at any built level, for example ``make manifest
LEVEL=norm_lane OUT=path/to/norm_lane``.

================================  ============================================================
View                              File
================================  ============================================================
``gds``                           ``6_final.gds``
``netlist``                       ``6_final.v``
``spef``                          ``6_final.spef``
``lef``                           ``views/LEVEL.lef``
``liberty_SS``, ``_TT``, ``_FF``  ``views/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
``sdc_MODE``                      ``views/sdc/LEVEL.MODE.sdc`` for every ``constraints/LEVEL.MODE.sdc``
================================  ============================================================

For each view the manifest gives the path relative to the level's folder, the
size in bytes and the sha256. It also records the commit checked out when it
was written (``git rev-parse HEAD``), whether tracked files differed from it,
and the time in UTC. A view that is missing or empty fails the target, and an
older manifest is removed, so that none stands beside incomplete views. Note
that ``make views`` on views that are up to date writes the manifest again
with the commit checked out at that time.

Generic stage scripts
---------------------

``make flow-generic-check`` fails when a stage script names a level or an
instance of the design. ``scripts/check_flow_generic.py`` takes the level
names from the ``top`` of every design file (``design.json`` and
``designs/*.json``) and the instance names from the RTL in ``rtl/``, and looks
for them as whole identifiers in ``flow/scripts/*.tcl`` and ``*.py``. The stem
of an indexed instance counts too (``u_lane`` for ``u_lane0``), and so does a
prefix of four or more characters before ``*`` or ``?`` that matches an
instance (``u_mem_*``). Comments are checked like code, because a comment that
names an instance shows a step written for one level, and its reason belongs
in that level's configuration. The check also fails when it finds no script,
no level or no instance. ``make test`` runs it in the step
``ci-flow-generic``, which also feeds it
``tests/cases/flow_generic_names.tcl`` and requires it to refuse that file
with four names.

The Makefile and ``mk/*.mk`` are not checked. They name both levels where the
top is built on the lane's views.

Bringing up a block
-------------------

A new block needs a design file, constraints by mode, a configuration and a
sign-off configuration. The stage scripts stay as they are.

Design file
~~~~~~~~~~~

The design file is JSON. The flow reads only its ``files``, the RTL in reading
order, through ``flow/scripts/files.tcl``. The other entries serve the
``signoff`` command: ``top``, ``inc``, ``clocks`` (port, period and target in
ns), ``reset`` and ``more_resets`` (port, active level, whether it is
synchronous), ``bench`` (testbench top, files, run time, plusargs), ``spec``,
``model``, ``macros``, ``platform`` and ``flow`` (the configuration and the
flow SDC). The Makefile picks the design file that enters the synthesis hash:
``designs/norm_lane.json`` for ``norm_lane`` and ``design.json`` for any other
level, so a new level needs its own case there.

Constraints
~~~~~~~~~~~

Each level has one SDC file for each mode in ``constraints/``, named
``LEVEL.MODE.sdc``, and ``LEVEL`` must equal ``design_top``. ``func`` and
``shift`` are the modes that sign-off times, and ``flow`` is the flow's own,
named by ``design_sdc``. A mode file sets the periods and the case of the test
controls and sources the shared files (clocks, electrical, derates, ports)
from its own folder, so that the copies in ``views/sdc/`` still work. Every
``constraints/LEVEL.*.sdc`` is copied to the views, and each enters the hash
of placement and of every later stage. The placement stage fails on any
warning while the flow SDC is read, so a constraint that matches no object
must be fixed before the level is placed. The stage margin check reads the
``func`` file.

Configuration
~~~~~~~~~~~~~

``flow/config/LEVEL.tcl`` sets every required key of the tables above, by
stage. A level with hardened blocks also sets ``design_block_libs``,
``design_blackboxes``, ``cts_block_gates`` and the trunk keys that go with
them. A block that is hardened for a parent also needs its abstract and
Liberty in the parent's ``BLOCKS`` and rules of its own in the Makefile, as
the lane has.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/LEVEL.toml`` names the design file and the limits file, the
synthesized netlist, the final database and the GDS under ``[files]``, and one
``[[mode]]`` for each mode with its SDC. It lists each macro with its
behavioural model, and each hardened block with its LEF, GDS and Liberty at
the slow, typical and fast corner. ``[[inserted]]`` declares the scan ports
that the flow adds after synthesis and the values that hold them inactive.
``[[allow]]`` records an accepted finding with its reason, and
``[[crossing]]`` each clock-domain crossing with its scheme. Port budgets go
in ``[[timing.port]]``, in this file for the lane and in the limits file for
the top. The limits file ``signoff/LEVEL.limits.toml`` holds the kind of
block, the kit, the planned cell count, the static drop limit, the top routing
and supply layers, the power corner and the macros' power, and the clock
periods and uncertainties by mode. The top's also holds its goals.

Order of work
~~~~~~~~~~~~~

1. ``make synth LEVEL=name`` until the synthesis check and the cell count are
   as planned.
2. ``make place LEVEL=name``, which stops on every fault in the constraints,
   macros, pins, scan chains and supplies. ``make picture`` shows the result.
3. ``make views LEVEL=name``, which routes the level, writes its GDS, views and
   manifest, and lists its misses in ``6_final_misses.txt``.
4. ``signoff run signoff/name.toml``, then the project's own checks.
