Flow guide
==========

The flow builds a block from RTL to GDS and hand-off views on IHP SG13G2
with Yosys, OpenROAD and KLayout, driven by make. It is a small Tcl library
in ``flow/lib`` and five files of your own in ``flow/<block>``, where
``<block>`` is your top module. The library holds the steps and a default
for every setting. Your five files hold what belongs to your block alone,
and your edits stay within them. trg was the first block built with
it, and trg's values are used as examples below.

Block files
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``setup.tcl``
     - every stage, synthesis included
     - the ``block(...)`` settings of the table below that differ from the
       library's or that have no default
   * - ``floorplan.tcl``
     - the floorplan stage, after the netlist is linked
     - outline, macro placement, row cuts, pins, placement guides, registers
       held at their pins, scan flops (``scan_insert_flops``), supply
       connections and power grid
   * - ``clock.tcl``
     - the clock stage, after the placed database is read
     - the clock trees, either planned from the floorplan with
       ``build_planned_tree`` (``flow/lib/clock.tcl``) or left to
       ``clock_tree_synthesis``, with any moves around them, and
       ``block(tree_setup_margin)``
   * - ``eco.tcl``
     - both ECO rounds
     - the ECO settings, and any change asked for on the frozen design
   * - ``clock_eco.tcl``
     - the clock ECO stage (``make clock_eco``), on the routed database
     - the window and limits of the clock ECO, which hangs late clock gates
       one level higher and reroutes their nets before the ECO rounds

The floorplan file can use the synthesis figures in ``synth(...)``
(``area_without_buffers_um2``, ``flops``, ``macro_area_um2`` and others,
written by synthesis) to project the outline, and the procedures of
``flow/lib/layout.tcl`` to find objects by query: ``instances_of``,
``lane_of``, ``ports_matching``, ``place_port_row``, ``port_flops``,
``registers_by_port``, ``hold_at_pins``, ``macro_output_registers`` and
``create_guide``. Every stage reads the technology settings in ``tech(...)``,
which ``flow/lib/tech.py`` generates from the installed kit.

Settings
--------

``flow/lib/common.tcl`` reads ``flow/lib/defaults.tcl`` and then your
``setup.tcl``, so any value that you set replaces the library's. A setting
that is used only in one stage can also be set in that stage's block file
(trg sets ``block(lane_pattern)`` in its floorplan file and
``block(tree_setup_margin)`` in its clock file). Times are in ns.

.. list-table::
   :header-rows: 1

   * - Setting
     - Stage
     - Library default
     - trg
     - Meaning
   * - ``top``
     - all
     - none
     - ``trg``
     - top module, and the name of the block folder
   * - ``macros``
     - all
     - none
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - kit macros, whose LEF and Liberty are read from the kit
   * - ``sdc_func``
     - all
     - none
     - ``constraints/trg_func.sdc``
     - constraints of the functional mode, which every stage reads
   * - ``sdc_shift``
     - CI, views
     - none
     - ``constraints/trg_shift.sdc``
     - constraints of the scan shift mode
   * - ``test_inputs``
     - all
     - none
     - ``test_mode scan_en``
     - inputs whose case analysis the flow removes, so that repair sees the
       shift paths
   * - ``threads``
     - all
     - 8
     - 8
     - thread count
   * - ``scan_chains``
     - global placement
     - none
     - ``{core_clk 8} {axi_clk 1} {trace_clk 1}``
     - chains per clock port, numbered in list order
   * - ``first_stage_ports``
     - global placement
     - none
     - ``core_rst_n axi_rst_n trace_rst_n``
     - ports into synchronizers, whose first flop is followed in its chain by
       its one second stage on the same clock, so never ends a chain
   * - ``lane_pattern``
     - floorplan
     - ``\\?\[(\d+)\\?\]``
     - ``lane\\?\[(\d+)\\?\]``
     - regular expression whose first group is the lane number in an
       instance name (``lane_of``)
   * - ``place_density``
     - global placement
     - 0.40
     - 0.40
     - target density of global placement
   * - ``setup_margin``
     - placement
     - 0.6
     - 0.6
     - setup margin of placement repair
   * - ``max_transition``
     - placement on
     - 1.5
     - 1.5
     - transition limit on every net
   * - ``max_utilization``
     - placement, global routing
     - 60
     - 60
     - utilization in percent at which timing repair stops adding area
   * - ``port_buffer``
     - placement
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_4``
     - buffer at every port
   * - ``port_diodes``
     - placement
     - 1
     - 1
     - antenna diode beside the buffer of every data input that the logic
       reads (0 for none)
   * - ``weak_driver_slew``, ``weak_driver_buffer``
     - placement
     - 0.5, ``sg13g2_buf_4``
     - 0.5, ``sg13g2_buf_4``
     - a single-size gate with a slower edge on a path within 0.1 ns of the
       margin gets this buffer at its output
   * - ``tree_min_leaves``, ``tree_fanout``
     - placement
     - 1000, 8
     - 1000, 8
     - nets whose buffer trees reach this many loads are rebuilt as balanced
       trees of at most ``tree_fanout`` loads a buffer
   * - ``tree_leaf_buffer``, ``tree_branch_buffer``
     - placement
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - buffers of those trees
   * - ``tree_setup_margin``
     - clock tree
     - 0.6
     - 0.6
     - setup margin of the repair after the tree
   * - ``grt_layer_adjustments``
     - global routing
     - ``Metal2-TopMetal1 0.15 Metal2 0.65``
     - the same
     - pairs of layers and the share of their capacity kept from the global
       router, applied in order
   * - ``grt_setup_margin``
     - global routing
     - 0.25
     - 0.25
     - setup margin of the repair on the routed estimate
   * - ``grt_hold_buffer_percent``
     - global routing
     - 0.5
     - 0.5
     - delay cells that one hold repair may place, in percent of the
       instances
   * - ``eco_setup_margin``
     - ECO
     - 0.05
     - 0.05
     - setup margin of the last repair
   * - ``macro_input_slew``
     - ECO
     - 0.535
     - 0.535
     - slew above which the driver of a macro input is resized
   * - ``clock_slew``
     - ECO
     - 0.18
     - 0.18
     - slow-corner slew above which the tree buffer of a register clock pin
       is resized
   * - ``clock_split_span``, ``clock_split_cell``
     - ECO
     - 100.0, ``sg13g2_buf_4``
     - 100.0, ``sg13g2_buf_4``
     - group span in um and buffer of a split clock leaf net
   * - ``eco_drive_buffer``
     - ECO
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_4``
     - buffer beside a driver that has no larger cell
   * - ``eco_hold_cell``
     - ECO
     - ``sg13g2_dlygate4sd3_1``
     - ``sg13g2_dlygate4sd3_1``
     - delay cell for the hold misses that timing repair leaves
   * - ``eco_route_iterations``
     - ECO
     - 10
     - 10
     - last iteration of the ECO reroute
   * - ``eco_max_overflow``
     - ECO
     - 0
     - 4
     - global-route overflow, in tracks, that an ECO reroute may leave before
       the stage stops
   * - ``decap_target``
     - detailed routing
     - 0
     - 500
     - decap placed before detailed routing, in pF

Most defaults are the values with which trg was signed off, and the reasons
for trg's values are in the comments of its files and in the run record of
the flow settings. Check in particular ``place_density``,
``max_utilization`` and ``grt_layer_adjustments`` against your own
floorplan. The layer adjustments were set for trg's TopMetal1 straps, a
pair every 100 um, whose supply vias take about half of the Metal3 tracks
beneath them.

Stages
------

Each stage reads the database of the one before and writes its own under
``build/<block>/``, with a log whose ``timing:`` lines give setup WNS and
TNS at the slow corner and hold WNS at the fast corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Script
     - Block file
   * - ``make synth``
     - ``1_synth.v``
     - ``flow/lib/synth.tcl``
     - ``setup.tcl``
   * - ``make floorplan``
     - ``2_floorplan.odb``
     - ``flow/lib/floorplan.tcl``
     - ``floorplan.tcl``
   * - ``make global_place``
     - ``3_1_global_place.odb``
     - ``flow/lib/global_place.tcl``
     -
   * - ``make place``
     - ``3_place.odb``
     - ``flow/lib/place.tcl``
     -
   * - ``make cts``
     - ``4_cts.odb``
     - ``flow/lib/cts.tcl``
     - ``clock.tcl``
   * - ``make global_route``
     - ``5_1_grt.odb``
     - ``flow/lib/global_route.tcl``
     -
   * - ``make route``
     - ``5_route.odb``
     - ``flow/lib/route.tcl``
     -
   * - ``make final``
     - ``6_eco.odb``, then ``6_final.odb``
     - ``flow/lib/eco.tcl``, two rounds
     - ``eco.tcl``
   * - ``make gds``
     - ``6_final.gds``
     - ``flow/lib/gds.py``
     -
   * - ``make views``
     - ``views/``
     - ``flow/lib/views.tcl``, ``flow/lib/extract.tcl``
     -

Every stage from the floorplan to the ECO also reads ``setup.tcl``, the
library's defaults and common procedures, and both SDC files. The routed
database is extracted at the slow and fast corners before each ECO round.
``make gds``
runs ``flow/lib/gds.py`` in ``$KLAYOUT_PYTHON``, which is ``$PYTHON_EXE``
if that is set and otherwise ``python3`` if it has the klayout module.
``make ci`` runs the checks of the sources, the flow through global
placement with ``flow/lib/ci_checks.tcl`` and the early sign-off, and
``make signoff`` rebuilds everything from a clean build and runs sign-off
and the project's own checks.

Restarts
--------

Each stage keeps a ``.hash`` file beside its database, with the hash of its
inputs' paths and content. make rewrites it only when they change, so a
build restarts at the first stage whose inputs differ, and a comment edit
counts as a change. A change to ``setup.tcl`` therefore reruns every stage
from synthesis, a change to the library's defaults or common procedures
every stage from the floorplan, and a change to ``clock.tcl`` the clock
stage and those after it. ``make eco`` redoes both ECO rounds on the
current routed database.

To start from another build's stage, copy that build's files up to that
stage (the databases, ``1_synth.v`` with ``1_synth_cells.tcl``, and every
``.hash`` file) into ``build/<block>/`` of your own with ``cp -p``, which
keeps their times. make then takes up from the first stage whose inputs
differ from that build's. A build folder under another path does not
serve, because the paths are part of the hash. Results repeat exactly at a
fixed thread count, so compare runs at the same ``block(threads)``. A
trial can run at another count with ``FLOW_THREADS=4 make STAGE``, which
replaces ``block(threads)`` in every stage it runs.

The library's version is in ``flow/lib/VERSION``, and every stage log
prints it (``flow: library 1.3``). The file is an input of every stage, so
raise the version with each change to the library, and a build with the new
version reruns from synthesis. ``make manifest`` writes
``build/<block>/run_manifest.txt`` with the commit, the library version,
``block(threads)``, the tool versions, one hash over the kit files that the
flow reads, the host and the sha256 of every stage output, and
``make signoff`` writes it after the views. To find where two runs part,
compare their manifests: the first output whose hash differs is the first
stage that changed. A SPEF or GDS file also gets a ``dateless`` hash
without its write dates, because those differ from run to run (runs 28 and
29 agree in every output on that hash). A missing output fails the target,
and ``make manifest PARTIAL=1`` lists it as ``missing`` instead.

A new block
-----------

You must provide these:

- ``design.json`` with the top module, the RTL files in compile order under
  ``files`` and the kit macros under ``macros``. The Makefile reads both
  lists from it.
- ``DESIGN`` at the top of the Makefile, set to the top module.
- ``constraints/<block>_func.sdc`` and ``constraints/<block>_shift.sdc``,
  arranged by clock and interface, with a written reason for every
  exception.
- ``flow/<block>/setup.tcl`` with at least ``top``, ``macros``,
  ``sdc_func``, ``sdc_shift``, ``test_inputs``, ``scan_chains`` and
  ``first_stage_ports``, which have no default.
- ``flow/<block>/floorplan.tcl``, which must call ``initialize_floorplan``
  and ``make_kit_tracks``, place and fix the macros, place every pin, call
  ``scan_insert_flops`` before the grid, connect the supplies and build the
  grid with ``pdngen``.
- ``flow/<block>/clock.tcl``, which must build the trees.
- ``flow/<block>/eco.tcl``, which may stay empty while the library's ECO
  settings serve.
- ``signoff/<block>.toml`` with its locked limits, and the project's own
  checks in ``scripts/``. trg's floorplan check holds trg's floorplan rules,
  so you will need your own.

Start from ``make floorplan`` and read its log and picture before you go on,
then run ``make ci``, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
