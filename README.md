# trg

trg is the trigger sequencer and reply generator of an eight-lane protocol
analyzer, built flat on IHP SG13G2. Eight 8b/10b receive lanes are decoded,
framed and CRC-checked, and each lane's byte stream is broadcast to C field
comparators that share their profiles across lanes. An eight-level trigger
sequencer steps once per core cycle over all hits, lane events, four counters
and two timers, and on a trigger each lane in the level's mask streams a frame
from its own 512x32 SRAM reply bank through a CRC generator and an 8b/10b
encoder, ten cycles after the last byte of the matched field. A 128-bit
capture bus passes through on its own clock. The host loads profiles, levels
and frames over an AXI4-Lite slave.

![routed layout](runs/trg_routed.png)

The block is **not signed off**. The RTL is frozen at commit fa7a3db (C = 6),
as the specification's RTL freeze section says: it registers the register
file's selects, a change made after the first freeze at b7afaa5 because run
09's sign-off report called for it. The picture is the routed
database of run 09 before its ECO stage: SRAM rows along the north edge,
receive pins on the south edge, the capture pipeline in strips at the west
and east edges, and the Metal5 wiring (red) over the middle of the core,
where the register file's read logic and clock gates sit. `runs/trg_placed.png`
is the placed database of run 03.

## Targets

Figures name the run that made them (see `runs/runs.rst`). Run 09 is
`make signoff` from a clean checkout. It went through placement, the clock
tree, global routing and detailed routing with no router and no antenna
violation, and its ECO stage was still rerouting (145 violations after
eleven iterations) when the run was stopped, so the ECO stage, the
final database, its GDS and views, and `make signoff`'s own sign-off run
were not reached. The sign-off command was then run in full, with every
group, on run 09's routed database before the ECO stage (its GDS streamed
from that database), and the project's own checks on the same database;
those figures are marked "routed" below. Run 09 has the RTL of b7afaa5.
Run 12 (`make signoff` from a clean checkout of f35bb16, RTL fa7a3db) carries
the changes that run 09's reports called for: it met the clock stage's
target, and it was stopped after 3 h 45 min in global routing, still in hold
repair (`runs/12_scaled_repair.rst`). The clock stage now also moves each
clock gate's enable driver next to its gate, which the first global routing
of run 15 judged (-6.019 against -8.190 ns); no run has taken that step
further. Open items are listed in `signoff/pending`.

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Core clock | 117.19 MHz (8.533 ns) at the slow corner with 5% OCV | setup WNS -1.962 ns (routed), 227 of 13,857 endpoints | run 09, sign-off on the routed database | not met |
| Setup WNS after placement | at least +0.60 ns | +0.586 ns (run 09, RTL b7afaa5: +0.604 ns) | run 12 | not met |
| Setup WNS after clock tree | at least +0.35 ns | +0.451 ns (run 09: +0.610 ns) | run 12 | met |
| Setup WNS after global routing | at least +0.15 ns | +0.111 ns, no overflow | run 09 | not met |
| Setup WNS at sign-off | at least 0 | -1.962 ns (routed, before the ECO stage, whose repair estimated +0.030 ns) | run 09 | not met |
| Hold, `func` | no violation | -0.111 ns at one scan shift pin (routed; the ECO stage's repair estimated +0.080 ns) | run 09 | not met |
| Hold, `shift` | no violation | -2.397 ns at the slow corner on 267 functional-input endpoints (routed), from an input delay of 0 against the propagated clock in the shift constraints; with the inputs at the mean clock arrival (0589909), -0.111 ns at the one scan shift pin that `func` also misses | run 09 (routed) | not met |
| Clock slew | 150 ps at the typical corner (sign-off) | 1,258 ps at `cond_mask[447]`, 221 of 6,391 clock pins over | run 09 (routed) | not met |
| Slew and capacitance | Liberty's limits | 75 slew and 130 capacitance misses at the slow corner (routed), worst on condition-mask nets | run 09 (routed) | not met |
| Cells | about 32,000 placed, C set within 6 to 12 to come nearest | 47,096 placed at C = 6 (run 09: 45,275 placed, 49,681 after global routing) | run 12 | C = 6; the estimate is not reached |
| SRAM macros | 8 | 8 | run 09 | met |
| Utilization at 1.6:1 | 50% on the final database | 49.3% and aspect 1.600 on the routed database | run 09 (routed) | open until the final database |
| Receive throughput | 8 symbols per cycle | 8.0 | bench `workload` | met |
| Full-slot reply | 262 cycles | 262 | bench `workload` | met |
| Turnaround | at most 14 cycles, equal on every lane | 10 cycles, spread 0 | bench `workload` | met |
| Floorplan rules (pins, keep-outs, channel, port registers, capture strips, chains, routing layers) | as planned | all pass at placement; on the routed database all but port registers (103 um for `s_axi_wvalid`, 3 AXI inputs not traced to a register) | run 09, `scripts/check_floorplan.py` | not met on the routed database |
| Scan shift through every chain | every bit through, zeros through every synchronizer flop | pass | run 09 (routed netlist), `scripts/scan_shift.py` | met on the routed netlist |
| Static IR drop | 3% per rail, 1% of it for the block | VDD 0.14%, VSS 0.24%, from 308 TopMetal2 feed points each | run 09 (routed) | met on the routed database |
| Current density | the kit's DC limits on every supply segment | worst 7.8% of a via's limit | run 09 (routed), `scripts/current_density.py` | met on the routed database |
| RC correlation | 10% on 90% of nets over 100 um | 15.1% of 13,893 nets within 10%, median -18.5% | run 09 (routed), `scripts/rc_correlation.py` | not met |
| Hold between `core_clk` and `axi_clk` | listed at every endpoint, no violation | worst +0.055 ns (fast, `axi_clk` to `core_clk`) | run 09 (routed), `scripts/crossing_hold.py` | met on the routed database |
| DRC, LVS, antennas | clean | LVS and antennas pass; DRC: no marker in the main rule tables and three of six tiles of the kit's extra rules, the other three not finished. The configuration now leaves the extra rules out (`decks.extra_rules = false`), as a release of over 10,000 cells does, because they took more than 75 minutes a tile on this die | run 09 (routed) | open |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass, coverage at least 90% | all pass | run 09, sign-off on the routed database | met |

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `trg` |
| `tb/`, `tests/cases/` | self-checking testbench and its cases, written by `tests/cases/gen_cases.py` from `model/` |
| `model/` | reference model of the block at its ports |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/lib/`, `flow/trg/` | flow library and the block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks (floorplan rules, and the others listed below) |
| `signoff/` | sign-off configuration, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and
the installed `signoff` command, which is the project's sign-off. Nothing of
the kit is copied into the repository; the technology settings are generated
from it at build time by `flow/lib/tech.py`.

## Building and testing

The test command, which CI runs from a clean checkout:

```
make ci
```

It runs `signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (constraints read without
warnings, `check_setup` clean, legal macros, every supply pin connected, the
floorplan rules of `scripts/check_floorplan.py`), and
`signoff run signoff/trg.toml --early` on the placed database.

Each stage saves a database under `build/trg/` and is redone only when the
content of its inputs changes: `make synth`, `floorplan`, `global_place`,
`place`, `cts`, `global_route`, `route`, `final` (the scripted ECO stage),
`gds` and `views` (LEF, Liberty for each corner, netlist, SPEF and SDC).
`make signoff` rebuilds everything from a clean build, runs
`signoff run signoff/trg.toml` and then the project's own checks: the scan
shift simulation through every chain (`make scan`), the four-state check of
the control outputs after each reset (`make xcheck`), the per-stage setup WNS
record (`make stage_wns`), RC correlation at global routing
(`make rc_correlation`), current density on the supply grid
(`make current_density`), utilization and aspect ratio of the final
database (`make final_floorplan`) and hold at every endpoint between
`core_clk` and `axi_clk` (`make crossing_hold`). `tests/run_bench.sh [RUN]`
runs the bench alone. A whole `make signoff` takes several hours: in run 09
the stages through global routing took about 35 minutes, the route stage
71 (60 of them in the first detailed routing), and the ECO stage's reroute
more than 100 without converging. In run 12 the global-routing stage alone
ran for 3 h 45 min, most of it in hold repair, before it was stopped.

Of these, the stages through the route stage have completed a run from a
clean checkout (run 09). The ECO stage, GDS, views and `make signoff`'s own
sign-off run have not completed, and none of their results is claimed
here. The sign-off command, the scan shift simulation, the four-state
check, the floorplan check, the crossing hold check, current density and
RC correlation ran on run 09's routed database before the ECO stage
(`runs/09_gate_roots.rst`). The outline is frozen at 2201.28 x 1375.92 um
of core (die 2208.96 x 1383.48 um, 3,056,052 um2), taken from run 08's
global-routing database at 49.8%; run 09's routed database is at 49.3%.

The flow's extraction uses the kit's OpenRCX pattern rules, one corner a
session, and scales their capacitance by 1.12 at the slow corner and 0.88 at
the fast one, as sign-off does. The estimates before routing scale wire
capacitance by 1.40 at the slow corner and 0.88 at the fast one, except in
global placement (`runs/11_wire_capacitance.rst`).
