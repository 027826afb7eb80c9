# trg

trg is the trigger sequencer and reply generator of an eight-lane protocol
analyzer, built flat on IHP SG13G2 at 117.19 MHz. Eight 8b/10b receive lanes
are decoded, framed and CRC-checked, and each lane's byte stream is
broadcast to six field comparators that share their profiles across lanes.
An eight-level trigger sequencer steps once per core cycle over all hits,
lane events, four counters and two timers, and on a trigger each lane in
the level's mask streams a frame from its own 512x32 SRAM reply bank
through a CRC generator and an 8b/10b encoder. A 128-bit capture bus passes
through on its own clock. The host loads profiles, levels and frames over
an AXI4-Lite slave.

![routed layout](runs/trg_routed.png)

The picture is the final database of release 1.3, drawn by run 46, the
release run, which repeats run 45 byte for byte: the SRAM rows along the
north edge, the receive pins on the south edge, and the capture strips at
the west and east edges. The second picture (`make spare_picture`, run 46)
shows the 121 spare clusters in red, with their 100 um reach, over the cell
density.

![spare clusters](runs/trg_spares.png)

## Status

The block is **not signed off**. Sign-off ends in `SIGNOFF OPEN` on one
crossings item that the command cannot judge for this design, and two of
the project's own targets are open.

- Release 1.3 changes the core reset. One flip-flop, the core
  synchronizer's first stage, now samples `core_rst_n`, and the AXI slave's
  `axi_clk` stage takes its view of a core reset from that flop. Before,
  the slave had a first stage of its own, and a pin fall that the two flops
  took one edge apart let the slave raise its ready outputs in an
  `axi_clk` cycle that started with the core domain in reset. Every
  documented edge is kept, and the locked testbench passes unchanged. The
  change was laid out again (run 45), not made as a metal ECO, so the spare
  cells stay unused.
- Sign-off's synchroniser scheme lets a first stage feed one flop of its own
  clock only, and the core synchronizer's first stage now also feeds the
  AXI slave's stage on the related `axi_clk`. No structure that the scheme
  admits keeps the two-edge reset latency with ready outputs registered on
  `axi_clk`, so the item `crossings:synchroniser/core_rst_n` stays open in
  `signoff/pending` on a row that starts with `tool:`. Two project checks
  stand in for it: the reset rows of `make final_floorplan` (each reset pin
  sampled by one flop, whose output reaches only its one second stage on
  its own clock, flops of a related clock and the scan chain at that second
  stage), and `make reset_view`, which simulates the reset paths with each
  sampler one edge late. Both failed on the design before the change.
- Release 1.3's release run, run 46, is `make signoff` from a clean clone of
  commit bee82fa at the flow's 8 threads, judged again from commit 674d88e
  against the record that `make record` wrote from run 45. It ended in
  `SIGNOFF OPEN`, 29 passed, record 19 of 19, and every stage output equals
  run 45's (the GDS and SPEF without their dates). Every project check
  passes except `clock_skew` and `rc_correlation`.
- The `core_clk` skew target is missed: 0.380 ns on the final database
  (slow) against 0.35 ns, after 0.358 ns in release 1.2. The new netlist
  placed differently, and the clock ECO stage took the skew from 0.405 ns
  on the routed database to 0.380 ns. `signoff/pending` gives the figures
  and the cause.
- The RC correlation check fails: 25.9% of the nets over 100 um have a
  global-routing estimate within 10% of the extracted wire delay, against
  90% (runs 45 and 46; 25.3% in release 1.2). It stays listed in
  `signoff/pending`.
- Release 1.0 does not repeat on another host (runs 30 and 31), because
  its floorplan ordered registers by their memory addresses. Later
  releases order them by name. Release 1.1 repeated on two machines (runs
  38 and 40), and releases 1.2 and 1.3 on one each (runs 43 and 44, runs
  45 and 46).

Every release 1.3 figure below comes from run 46, the release run, and
run 45 gave the same figures. The report lines are quoted in the run
records.

## Targets

| Target | Required | Release 1.3 (run 46) | Release 1.2 (run 44) | Status |
| --- | --- | --- | --- | --- |
| Reset pins, one sampler each (`make final_floorplan`, `make reset_view`) | each reset pin sampled by one flop, the AXI readies low in every cycle that starts in reset with any sampler one edge late | pass (3 pins; 128 cases) | two samplers of `core_rst_n` (not checked then) | met |
| Sign-off's crossings check | every crossing with the structure of its scheme | `synchroniser/core_rst_n` open on a `tool:` row | pass | open |
| Core clock, setup at sign-off | 8.533 ns at the slow corner, WNS at least 0 | +0.317 ns | +0.330 ns | met |
| Setup at sign-off, project target | at least +0.26 ns | +0.317 ns | +0.330 ns | met |
| Flow's final setup against sign-off's | within 0.03 ns | 0.000 ns (+0.317 and +0.317) | 0.000 ns (+0.330 and +0.330) | met |
| Setup WNS after placement | at least +0.60 ns | +0.601 ns | +0.615 ns | met |
| Setup WNS after the clock tree | at least +0.35 ns, project target +0.50 ns | +0.600 ns | +0.593 ns | met |
| Setup WNS after global routing | at least +0.15 ns | +0.501 ns | +0.480 ns | met |
| Clock ECO stage, rerouted and re-extracted | setup no worse than the routed database's, hold at least 0 | -0.247 ns against -0.248 ns, hold +0.022 ns (before the ECO rounds) | -0.141 ns against -0.141 ns, hold +0.052 ns (before the ECO rounds) | met |
| Hold, `func` and `shift` | no violation | +0.079 ns (fast) | +0.081 ns (fast) | met |
| Hold between `core_clk` and `axi_clk` | every endpoint listed, none below 0 | +0.098 ns over 825 endpoints (fast) | +0.084 ns over 825 endpoints (fast) | met |
| `core_clk` skew, final database | at most 0.35 ns (slow) | 0.380 ns (slow), 0.261 ns (typical), 0.185 ns (fast) | 0.358 ns (slow), 0.230 ns (typical), 0.153 ns (fast) | not met |
| `core_clk` mean insertion delay, final database | at most 2.2 ns (slow) | 1.553 ns | 1.551 ns | met |
| Power, sustained workload | at most 37.10 mW | 33.62 mW | 33.19 mW | met |
| Clock slew | 150 ps (typical) | 123.1 ps | 98.8 ps | met |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over | 0 pins over | met |
| Cells, as sign-off counts them | 38,000 planned at C = 6, first estimated at 32,000 | 37,468 | 37,409 | met |
| SRAM macros | 8 | 8 | 8 | met |
| Utilization at 1.6:1 | 50% (48% to 52%) on the final database | 49.7% | 49.6% | met |
| Die area, frozen outline | 3,055,000 to 3,057,000 um2 | 3,056,052 um2 | 3,056,052 um2 | met |
| Receive throughput | 8 symbols per cycle | 8.0 | 8.0 | met |
| Full-slot reply | 262 cycles | 262 | 262 | met |
| Turnaround | at most 14 cycles, equal on every lane | 10, spread 0 | 10, spread 0 | met |
| Static IR drop, block's share | 1% per rail, slow corner | 0.15% (VDD), 0.24% (VSS) | 0.16% (VDD), 0.26% (VSS) | met |
| Current density | the kit's DC limits, slow corner | 28.3% of the limit at worst (Metal1) | 30.2% of the limit at worst (Metal1) | met |
| RC correlation | 90% of nets over 100 um within 10% | 25.9% | 25.3% | not met |
| DRC, main rules | no marker | 0 | 0 | met |
| DRC, extra rules (run apart) | no marker | 0 markers, 862 rules, on run 46's own GDS (8,914 s, after the release commit) | 0 markers, 862 rules, on run 43's GDS, which equals run 44's without its date | met |
| LVS | clean | clean | clean | met |
| Antennas | no violation | 0 nets | 0 nets | met |
| Line coverage | at least 90% | 98.9% | 98.9% | met |
| Mutants caught | at least 85% | 100% | 100% | met |
| Scan shift through every chain | every bit through | 10 of 10 chains, 6,718 flops | 10 of 10 chains, 6,719 flops | met |
| No unknown control output after reset | four-state simulation | 0 unknown | 0 unknown | met |
| Spare clusters | about 100, from the spread | 121 | 121 | met |
| Spare mix, each cluster | NAND2, NOR2, inverter, AOI21, XNOR2, MUX2, 300 um buffer, hold delay cell, diode, scan flop with reset, ties | as release 1.2 | `sg13g2_nand2_1`, `nor2_1`, `inv_1`, `a21oi_1`, `xnor2_1`, `mux2_1`, `buf_8`, `dlygate4sd3_1`, `antennanp`, `sdfrbpq_1`, two `tielo` | met |
| Spare logic cells | 2% to 3% of the logic cells | 1,089 (2.9% of 37,468) | 1,089 (2.9% of 37,409) | met |
| Spare spread | every row within 100 um of a cluster, capture strips aside | 97.9 um at worst | 97.9 um at worst | met |
| Spare area and leakage | reported | 1,452 cells, 22,393 um2, 1.9 uW (see below) | 1,452 cells, 22,393 um2, 1.8 to 1.9 uW (see below) | reported |
| Spare cells, `make spare_cells` | count, mix, ties, open outputs, live flops on the trees and chains, unmoved | pass | pass | met |

The project's own targets (the tree's margin, sign-off setup, the flow's
agreement with sign-off, the clock ECO stage, skew, mean insertion delay
and power) are judged by `make stage_wns`, `make clock_skew` and
`make power_breakdown` with the values at the head of their Makefile rules,
and the spare cells by `make spare_cells`. Power breaks down as 23.68 mW in
the clock network, 4.49 mW in registers, 5.32 mW in combinational logic,
0.04 mW in the SRAMs and 0.06 mW of leakage. The spare flops take about
1.1 mW at their clock pins, since they run on every cycle. The spare unit
of `make power_breakdown` is not repeatable: it read 1.193 and 1.209 mW in
all on the equal databases of runs 45 and 46 (0.97 and 1.08 mW at the
clock pins in runs 43 and 44), and the cause was not found.

## Closed and open

Closed in release 1.3: the core reset pin is sampled by one flip-flop, and
the AXI slave's view of a core reset comes from it. The reset view check
(`make reset_view`, with its selftest in `make ci`) and the reset rows of
`check_floorplan.py` (in `make ci` on the placed database and in
`make final_floorplan`) hold it. Interface now gives the overrun bit's set
and clear edges, the lane counters' counting edges, the timers at an arm
or disarm, the edges of a reply's bank reads and of a host bank access,
the AXI response latency and the outcomes at a core reset. Every target
that release 1.2 met is met again, and `axi_clk`'s mean insertion delay is
0.005 ns before `core_clk`'s at the slow corner, within 0.07 ns.

Open: sign-off's crossings item for `core_rst_n` (a `tool:` row, see
Status), the `core_clk` skew target and the RC correlation target, all in
`signoff/pending` with their figures and causes. The clock network draws
23.7 mW against the specification's planned 20 mW, which comes within the
power target.

## Releases

Every release is a row of `releases.csv`, with the full commit hashes:

| Release | Commit | Flow library | Flow commit | Release run | Verdict | Open |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 765dbf8 | 1.0 | 2347995 | 29 | SIGNOFF PASS on its own machine; not signed off | rc_correlation: 24.2% of nets within 10% against 90% (run 28); a rebuild on another machine of the same kind failed the record check |
| 1.1 | bf549ce | 1.1 | 230f9b6 | 40 | SIGNOFF PASS; not signed off | core_clk_skew: 0.396 ns of skew against 0.35 ns (run 40); rc_correlation: 26.3% of nets within 10% against 90% (run 40) |
| 1.2 | 99fd6b0 | 1.2 | 323b4ee | 44 | SIGNOFF PASS; not signed off | core_clk_skew: 0.358 ns of skew against 0.35 ns (run 44); rc_correlation: 25.3% of nets within 10% against 90% (run 44) |
| 1.3 | 10c0c42 | 1.3 | 674d88e | 46 | SIGNOFF OPEN; not signed off | crossings:synchroniser/core_rst_n: tool: the scheme admits one load on a first stage (run 46); core_clk_skew: 0.380 ns of skew against 0.35 ns (run 46); rc_correlation: 25.9% of nets within 10% against 90% (run 46) |

Release 1.0 is commit 765dbf8, which follows run 29's record with the
design review's closing rows. Its flow library, RTL and sign-off
configuration are those of commit 2347995, which run 29 ran. Rebuilds of
it on other hosts (runs 30 and 31) depart at the floorplan, and commit
3bf92e0 removed the cause, so the flow library after release 1.0 is
version 1.1.

Release 1.1's commit follows run 40 with its records and these documents.
Its flow library, RTL and sign-off configuration, the record included,
are those of commit 230f9b6, which run 40 ran, and of commit 077fc8d,
which run 38 ran: between the two, only the target checks of `stage_wns`,
`clock_skew` and `power_breakdown`, the run records and the clock ECO
trial, which is not a stage of the flow, were added.

Release 1.2 is commit 99fd6b0, which follows run 44 with its records. Its flow library
(1.2), RTL and sign-off configuration, the record included, are those of
commit 323b4ee, which run 44 ran. Run 43, from which `make record` wrote
that record, ran commit f97a16c, whose flow 323b4ee keeps but for the flow
library's version file, which enters no stage output, and the spare cell
unit of `make power_breakdown`.

Release 1.3 is commit 10c0c42, which follows run 46 with its records. Its flow
library (1.3), RTL and sign-off configuration, the record included, are
those of commit 674d88e, from which run 46 was judged. Run 46 built commit
bee82fa, whose flow, RTL and sign-off configuration equal 674d88e's but for
the record, and run 45, from which `make record` wrote that record, built
commit a2ef22f, whose flow and RTL are the same. The change was laid out again
rather than made as a metal ECO. The project keeps no ECO script or patch
outside the flow's own stages, so none is left behind by the new layout,
and the spare cells are unused.

A clone carries branch `main` and no tags. `make tags` creates them from
the table: an annotated `v<release>` on the release commit and
`flow-<flow library>` on the flow commit. It checks every commit first, so
a commit that the clone lacks fails the command before any tag is made. A
tag already on the same commit is kept, and one on another commit fails.

The flow library's version is in `flow/lib/VERSION`, and every stage log
prints it (`flow: library 1.3`). `make signoff` leaves
`build/trg/run_manifest.txt` with the commit, the tool versions, the kit,
the host and the hash of every stage output, and each run record carries
it. Runs 28 and 29 came before the manifest, and the manifests of runs 31,
34, 35, 37, 38, 40, 43, 44, 45 and 46 are kept in `runs/`.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `trg` |
| `tb/`, `tests/cases/` | self-checking testbench and its cases, written by `tests/cases/gen_cases.py` from `model/` |
| `model/` | reference model of the block at its ports |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/lib/`, `flow/trg/` | flow library and the block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ngspice and
Python 3, and the installed `signoff` command, which is the project's
sign-off. Nothing of the kit is copied into the repository. The technology
settings are generated from it at build time by `flow/lib/tech.py`.
`make gds` and `make check_views` run KLayout's Python module in
`$KLAYOUT_PYTHON`, by default `$PYTHON_EXE`, or else `python3` when it
imports `klayout`.

## Building and testing

The test command, which CI runs from a clean checkout:

```
make ci
```

It runs `signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks,
`signoff run signoff/trg.toml --early` on the placed database, the
spare cell check on its committed good and bad cases
(`make spare_cells_selftest`), and the reset view check (`make reset_view`).
That check finds every flip-flop that samples a reset pin, requires exactly
one per pin, and simulates core and AXI resets at 16 phases under write and
read traffic with each sampler taking the pin one edge late in turn. The AXI
ready outputs must be low in every `axi_clk` cycle that starts with either
domain in reset. `make reset_view_selftest` runs it on a copy of the RTL with
a second core reset sampler in the AXI slave, where it must fail.

`make STAGE` builds the flow up to a stage (`synth`, `floorplan`,
`global_place`, `place`, `cts`, `global_route`, `route`, `clock_eco`,
`final`, `gds`, `views`), and each stage is redone only when the content of
its inputs changes. `FLOW_THREADS=4 make STAGE` runs a trial at another
thread count. `make signoff` rebuilds everything from a clean build, runs
`signoff run signoff/trg.toml` and then the project's own checks. It took
about 100 minutes on 8 threads (run 38; run 40 took 130 with the extra
DRC rules running beside it). It writes `build/trg/run_manifest.txt`
after the views, which `make manifest` also writes on its own, and
`make manifest PARTIAL=1` lists what a partial build lacks. `make tags`
creates the release tags of `releases.csv`. `tests/run_bench.sh [RUN]` runs
the bench alone. `make spare_cells` judges the spare clusters of the final database, and
`make spare_picture` draws them over the cell density.
`make record` rewrites `runs/signoff.csv` from a full sign-off run
after a deliberate change, so that the record check of later runs judges
against it. The flow itself is described in the specification's
Implementation section, and the flow guide tells the owner of the next block
how to use the flow library.
