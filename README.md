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
09's sign-off report called for it. Run 18 is the first `make signoff` from
a clean checkout that went through to the final database, its GDS and
views, the sign-off command and the project's own checks. Sign-off ends in
SIGNOFF FAIL: setup misses by 0.424 ns on the sequencer's single-cycle step,
and there is one LVS short. The four antenna violations that run 18's ECO
reroute left were closed by the ECO stage's antenna rounds in run 19, which
repeated the ECO stage and sign-off on run 18's routed database. The picture is run 18's final database: SRAM rows along the
north edge, receive pins on the south edge, the capture pipeline in strips at
the west and east edges, Metal5 (red) over the logic and the few signal wires
on TopMetal1 (blue). `runs/trg_placed.png` is run 18's placed database.
Open items are listed in `signoff/pending`.

## Targets

Figures name the run that made them (see `runs/runs.rst` and
`runs/16_layers_and_density.rst`). Run 18 is `make signoff` in a clean
checkout of c498c1a, with signals on Metal2 to TopMetal1 and a placement
density of 0.40; its ECO stage ran with 19ef642, which reached the checkout
during detailed routing and changes no earlier stage. Run 09 (RTL b7afaa5)
is the earlier routed database.

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Core clock | 117.19 MHz (8.533 ns) at the slow corner with 5% OCV | setup WNS -0.424 ns, 78 of 14,265 endpoints, TNS -17.74 ns | run 18, sign-off | not met |
| Setup WNS after placement | at least +0.60 ns | -0.052 ns (run 17, density 0.50: +0.586 ns) | run 18 | not met |
| Setup WNS after clock tree | at least +0.35 ns | -0.288 ns (run 17: +0.506 ns) | run 18 | not met |
| Setup WNS after global routing | at least +0.15 ns | -0.656 ns, no overflow (run 17: -0.498 ns) | run 18 | not met |
| Setup WNS at sign-off | at least 0 | -0.424 ns | run 18 | not met |
| Hold, `func` and `shift` | no violation | worst +0.021 ns (func, fast); shift +0.104 ns (fast) | run 18, sign-off | met |
| Clock slew | 150 ps at the typical corner (sign-off) | 262.8 ps at `cond_mask[197]`, 12 of 6,596 clock pins over | run 18 | not met |
| Slew and capacitance | Liberty's limits | one SRAM address-pin slew (0.618 ns against 0.595 ns) and two capacitance misses on ECO buffers (344.7 fF against 300 fF) | run 18 | not met |
| Cells | about 32,000 placed, C set within 6 to 12 to come nearest | 47,304 placed at C = 6; sign-off counts 37,609 without buffers and ties | run 18 | C = 6; the estimate is not reached |
| SRAM macros | 8 | 8 | run 18 | met |
| Utilization at 1.6:1 | 50% on the final database | 50.7%, aspect 1.600 (the check allows 48% to 52%) | run 18, `scripts/check_floorplan.py` | met |
| Receive throughput | 8 symbols per cycle | 8.0 | bench `workload` | met |
| Full-slot reply | 262 cycles | 262 | bench `workload` | met |
| Turnaround | at most 14 cycles, equal on every lane | 10 cycles, spread 0 | bench `workload` | met |
| Floorplan rules (pins, keep-outs, channel, port registers, capture strips, chains, routing layers) | as planned | all pass at placement; on the final database all but port registers (104 um for `s_axi_wvalid`, 3 AXI inputs not traced to a register) | run 18, `scripts/check_floorplan.py` | not met on the final database |
| Scan shift through every chain | every bit through, zeros through every synchronizer flop | pass | run 18 (final netlist), `scripts/scan_shift.py` | met |
| No unknown control output after reset | four-state simulation | pass on the RTL and the synthesized netlist | run 18, `scripts/xcheck.sh` | met |
| Static IR drop | 3% per rail, 1% of it for the block | VDD 0.15%, VSS 0.26%, from 308 TopMetal2 feed points each | run 18 | met |
| Current density | the kit's DC limits on every supply segment | worst 35% (Metal1 rail, VSS) | run 18, `scripts/current_density.py` | met |
| RC correlation | 10% on 90% of nets over 100 um | 14.6% of 14,269 nets within 10%, median +15.4% | run 18, `scripts/rc_correlation.py` (by hand after the run) | not met |
| Hold between `core_clk` and `axi_clk` | listed at every endpoint, no violation | worst -0.008 ns (fast, `axi_clk` to `core_clk`, `req_wstrb[1]` to `register_write_q[1]`), 1 of 824 endpoints below 0; sign-off's own hold check reads +0.021 ns on the same path | run 18, `scripts/crossing_hold.py` (by hand after the run) | not met |
| DRC | clean | no marker in the kit's main rule tables; the extra rules are left out (`decks.extra_rules = false`), as a release of over 10,000 cells does, because they took more than 75 minutes a tile on this die (run 09) | run 18 | met for the main rules |
| LVS | clean | one short between `_31536_` and `_31537_` at the inputs of `_72125_` | runs 18 and 19 | not met |
| Antennas | clean | 4 nets over the ratio after the ECO stage's reroute (run 18); none with the ECO stage's antenna rounds | run 19, sign-off | met |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass, coverage at least 90% | all pass; coverage 98.9% of lines and 98.4% of branches | run 18 sign-off; coverage and mutants on aea964d | met |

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
| `runs/` | the runs table, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in run 18 |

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
`place`, `cts`, `global_route`, `route`, `final` (the scripted ECO stage, in
two rounds),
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
runs the bench alone. A whole `make signoff` takes about three and a half
hours on 8 threads: in run 18, synthesis to the clock tree took 22 minutes,
global routing 14, the route stage 70 (37 in the first detailed routing),
extraction 3, the ECO stage 24, GDS and views 13, and the sign-off command
about 30, followed by the project's checks. In that run the crossing hold
check and RC correlation stopped at once (STA-0107), because they load one
corner and the flow's parasitics procedure set both; they were fixed after
the run and run by hand on its results, and the figures above come from
those runs.

The outline is frozen at 2201.28 x 1375.92 um of core (die 2208.96 x
1383.48 um, 3,056,052 um2), taken from run 08's global-routing database at
49.8%; run 18's final database is at 50.7%.

The flow repairs setup and hold after placement, after the clock tree and at
global routing, where hold repair is bounded to 0.5% of the instances a
pass because each delay cell reroutes its nets. From placement repair on,
every stage holds nets to 1.5 ns of transition, tighter than the kit's
2.51 ns, because timing repair does not rebuffer a weak gate on a long net.
After the clock tree, each leaf net whose registers see more than 0.15 ns
of clock slew at the slow corner is split into groups of at most 100 um with
a buffer each. The detailed router keeps cuts of different nets 0.23 um
apart on Via1 to Via4, 10 nm over the kit's spacing, because the kit's Magic
reading merges cuts at exactly 0.22 um into one contact, which was the LVS
short of runs 18 and 19.

The ECO stage works in two rounds with the flow's extraction between them
(`6_eco`, then `6_final`). The first repairs transitions, setup and hold on
the extracted routed database and reroutes what it changed, then gives the
nets that the reroute leaves over the antenna ratio a diode and routes
again, up to two rounds. The second round resizes cells only, which leaves
every extracted wire valid, gives each remaining slew or capacitance miss
the next larger cell of its kind, repairs hold, and reroutes. Timing
repair on extracted parasitics does not see the wires of a net that a
buffer splits, which is why the second round adds no buffer for setup
(`runs/20_transition_split_eco.rst`).

The flow's extraction uses the kit's OpenRCX pattern rules, one corner a
session, and scales their capacitance by 1.12 at the slow corner and 0.88 at
the fast one, as sign-off does. The estimates before routing scale wire
capacitance by 1.40 at the slow corner and 0.88 at the fast one, except in
global placement (`runs/11_wire_capacitance.rst`).
