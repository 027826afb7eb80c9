Run 45: one sampler of the core reset pin
=========================================

Before commit a2ef22f, ``core_rst_n`` was sampled at the same ``core_clk``
edge by the core synchronizer's first stage and by a first stage of the AXI
slave's own, whose ``axi_clk`` stage gates the ready outputs. When the two
flops take a fall one edge apart, the slave raises its readies in an
``axi_clk`` cycle that starts with the core domain in reset, accepts the
transfer and answers it with SLVERR. A zero-delay simulation of the whole
block cannot show this, because both flops always take the fall together.

Cause and fix
-------------

``make reset_view`` holds each flop that samples a reset pin one edge late
in turn, at 16 phases of a write and of a read. On the RTL before the mend
(commit b7edfb4, checked out beside the project) it failed:

.. code-block:: text

   reset_samplers: ERROR core_rst_n is sampled by 2 flip-flops, not exactly one
   reset_view: ERROR core_rst_n write phase 6 late {u_axi_slave.core_reset_meta}: ready high (awready 1 wready 1 arready 0) at the start of the axi_clk cycle from core_clk edge F+1 (cycle 1430), which starts with the core domain in reset
   reset_view: core_rst_n write phase 6 late {u_axi_slave.core_reset_meta}: response 10 taken at core_clk edge F+5 for the transfer accepted at edge F+3
   reset_view: 192 cases, 2 failed, 52 SLVERR responses

Commit a2ef22f has the AXI slave's ``axi_clk`` stage sample the core
synchronizer's first stage, so the slave and the core domain take their
views of the reset from one flop, at the same edge. Every documented edge
is kept, and the locked testbench passes all eleven runs unchanged. On the
mended RTL ``make reset_view`` passes 128 cases, and its selftest, a patch
that puts a second sampler back into the slave, fails as it must.

Two other structures were tried before the run and dropped:

* The first stage feeding the slave's stage, as built, fails sign-off's
  crossings check, whose synchroniser scheme lets a first stage feed one
  flop of its own clock only. This was seen on a floorplan database of the
  change, with ``signoff run --only crossings`` in its own ``--out``.
* A third flop for the core domain's reset, with the slave sampling the
  second stage, passes that check but makes the core reset act three edges
  after the pin, and the locked testbench and cases expect two (the lock
  check failed on the cases that this needs).

No structure that the scheme admits keeps the two-edge latency with ready
outputs registered on ``axi_clk``, so the crossings item stays open on a
``tool:`` row of ``signoff/pending``. ``make final_floorplan`` stands in:
each reset pin must be sampled by one flop, whose output reaches only its
one second stage on its own clock, flops of a related clock and the scan
chain at that second stage. It failed on the floorplan database of the RTL
before the mend, and on a scratch copy of the mended one with a NAND input
joined to the first stage's output:

.. code-block:: text

   check_floorplan: FAIL reset core_rst_n (sampled by 2 flops: u_axi_slave.core_reset_meta$_DFF_P_, u_core_reset.stage1_q$_DFF_P_)
   check_floorplan: FAIL reset core_rst_n (sampled by u_core_reset.stage1_q$_DFF_P_ on core_clk, which feeds u_core_reset.stage2_q$_DFF_P_ on core_clk, u_axi_slave.core_in_reset$_DFF_P_ on axi_clk, and _40728_/A)

The flop keeps the name ``u_core_reset.stage1_q`` through synthesis by a
keep attribute, and scan stitching pairs a first stage with its one second
stage on the same clock (flow library 1.3).

The run
-------

Run 45 is ``make signoff`` from a clean clone of commit a2ef22f at the
flow's 8 threads, from 17:08 to 19:45. Its sign-off failed on the
crossings item, which that commit did not yet list, and on the record,
whose figures were release 1.2's. ``make record``, from the same clone at
commit 8c59fa4, which adds no flow input, then wrote ``runs/signoff.csv``:

.. code-block:: text

   timing: 4_cts setup WNS 0.600 ns TNS 0.0 ns (slow), hold WNS 0.078 ns (fast)
   timing: 5_1_grt setup WNS 0.501 ns TNS 0.0 ns (slow), hold WNS 0.081 ns (fast)
   timing: 5_route_extracted setup WNS -0.248 ns TNS -0.3 ns (slow), hold WNS 0.022 ns (fast)
   clock_eco: 5 clock gates hung one level higher
   timing: 6_eco_extracted setup WNS 0.057 ns TNS 0.0 ns (slow), hold WNS 0.079 ns (fast)
   timing: 6_final_extracted setup WNS 0.317 ns TNS 0.0 ns (slow), hold WNS 0.079 ns (fast)
   FAIL  crossings    3 of 4 items passed, 82 s
           fail synchroniser/core_rst_n: core_rst_n to u_core_reset.stage1_q: stage 1 of 2 (u_core_reset.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds u_axi_slave.core_in_reset, u_core_reset.stage2_q
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trg (not signed off): 28 passed; open: crossings; not applicable: frozen, rebuilt, levels, faults, record

Placement changed with the netlist, so the routed database starts 0.107 ns
further from closure than release 1.2's (-0.248 against -0.141 ns), and
the first ECO round left one register file read path at +0.06 ns, which
the second round repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 44)
     - Run 45
   * - Setup at sign-off
     - +0.330 ns
     - +0.317 ns
   * - Hold (fast)
     - +0.081 ns
     - +0.079 ns
   * - ``core_clk`` skew, slow
     - 0.358 ns
     - 0.380 ns
   * - Power
     - 33.19 mW
     - 33.62 mW
   * - Clock slew, typical
     - 98.8 ps
     - 123.1 ps (``u_trace_reset.stage1_q``)
   * - Logic cells
     - 37,409
     - 37,468
   * - Utilization
     - 49.6%
     - 49.7%

The project checks ran in the same make. All passed except ``clock_skew``
(0.380 ns against 0.35 ns) and ``rc_correlation`` (25.9%), both listed in
``signoff/pending``. Run 46 repeated the run, and its record gives the
project checks' lines.

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), KLayout 0.30.8,
signoff 1.6d, flow library 1.3. The kit and host are in
``45_manifest.txt``.
