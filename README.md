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

The block is **signed off**: run 26, `make signoff` from a clean checkout of
commit d8c9e7d, and run 25, a build of the same flow whose ECO stage was
redone after two script changes, both ended in `SIGNOFF PASS` from the
installed `signoff` command with the same figures, in both modes at the
slow, typical and fast corners with every group of checks (setup +0.260 ns,
hold +0.076 ns, worst clock slew 101.5 ps against 150 ps, no electrical
miss, DRC main rules and LVS clean, no antenna net, the kit's extra DRC
rules clean on run 25's GDS in a separate run, IR drop 0.17% on VDD and
0.26% on VSS), and every stage met its setup margin (+0.613 ns after
placement, +0.588 ns after the clock tree, +0.254 ns after global routing).
Run 24, one `make signoff` from a clean checkout of the flow before the
antenna margin, also ended in `SIGNOFF PASS` (setup +0.361 ns, hold
+0.095 ns), and the kit's extra DRC rules left no marker on its GDS in a
separate run. The RTL
is frozen at commit fa7a3db (C = 6), as the specification's RTL freeze
section says: it registers the register file's selects, a change made after
the first freeze at b7afaa5 because run 09's sign-off report called for it.
Two of the project's own targets stay open and are listed in
`signoff/pending`: the RC correlation check (14.6% of long nets within 10%
against 90%) and the cell count, which stays above the specification's
estimate. The picture is run 25's final database: SRAM rows along the north
edge, receive pins on the south edge, the capture pipeline in strips at the
west and east edges, Metal5 (red) over the logic and the few signal wires on
TopMetal1 (blue). `runs/trg_placed.png` is run 25's placed database, the
same as run 24's.

## Targets

Figures name the run that made them (see `runs/runs.rst`,
`runs/25_antenna_margin.rst`, `runs/24_balanced_trees.rst` and
`runs/23_weak_drivers.rst`). Run 24 is `make signoff` in a clean clone of
commit 44580ac on an empty build folder, at 8 threads; it took 85 minutes.
Run 25 is a build of commit 8defc00 in a clean clone at 8 threads on an
empty build folder, stopped twice in the ECO stage and taken on from there
with the ECO script of d8c9e7d; its flow files are those of d8c9e7d. Run 26
is `make signoff` in a clean clone of d8c9e7d at 8 threads, in 85 minutes:
it wrote the same sign-off figures (`runs/signoff.csv`) and the same stage
timings and project-check results as run 25, so every row that names run 25
holds for run 26.

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Core clock | 117.19 MHz (8.533 ns) at the slow corner with 5% OCV | setup WNS +0.260 ns (func, slow), `cond_mask[583]` to `timer_value[9]` (run 24: +0.361 ns) | run 25, sign-off | met |
| Setup WNS after placement | at least +0.60 ns | +0.613 ns (runs 24 and 25; run 23: +0.606; runs 20 to 22: +0.455) | run 25 | met |
| Setup WNS after clock tree | at least +0.35 ns | +0.588 ns | run 25 | met |
| Setup WNS after global routing | at least +0.15 ns | +0.254 ns, no overflow | run 25 | met |
| Setup WNS at sign-off | at least 0 | +0.260 ns | run 25 | met |
| Hold, `func` and `shift` | no violation | worst +0.076 ns (`cond_mask[1319]` to the scan input of `cond_mask[1263]`, fast), output `cap_out_data[9]` +0.094 ns | run 25, sign-off | met |
| Clock slew | 150 ps at the typical corner (sign-off) | 101.5 ps at `cond_mask[744]`, none of 6,596 clock pins over | run 25 | met |
| Slew and capacitance | Liberty's limits | no miss; worst slew 0.513 ns against 0.595 ns at an SRAM address pin (slow) | run 25, sign-off | met |
| Cells | about 32,000 placed, C set within 6 to 12 to come nearest | 47,241 placed at C = 6, and 1,873 clock buffers from the leaf split; sign-off counts 37,609 without buffers and ties | runs 24 and 25 | C = 6; the estimate is not reached |
| SRAM macros | 8 | 8 | run 25 | met |
| Utilization at 1.6:1 | 50% on the final database | 51.8%, aspect 1.600 (the check allows 48% to 52%) | run 25, `scripts/check_floorplan.py` | met |
| Receive throughput | 8 symbols per cycle | 8.0 | bench `workload` | met |
| Full-slot reply | 262 cycles | 262 | bench `workload` | met |
| Turnaround | at most 14 cycles, equal on every lane | 10 cycles, spread 0 | bench `workload` | met |
| Floorplan rules (pins, keep-outs, channel, port registers, capture strips, chains, routing layers) | as planned | all pass at placement and on the final database (port registers at most 60.6 um from their pins) | run 25, `scripts/check_floorplan.py` | met |
| Scan shift through every chain | every bit through, zeros through every synchronizer flop | pass | run 25 (final netlist), `scripts/scan_shift.py` | met |
| No unknown control output after reset | four-state simulation | pass on the RTL and the synthesized netlist | run 25, `scripts/xcheck.sh` | met |
| Static IR drop | 3% per rail, 1% of it for the block | VDD 0.17%, VSS 0.26%, from 308 TopMetal2 feed points each | run 25, sign-off | met |
| Current density | the kit's DC limits on every supply segment | worst 35.1% (Metal1 rail, VSS) | run 25, `scripts/current_density.py` | met |
| RC correlation | 10% on 90% of nets over 100 um | 14.6% of 14,990 nets within 10%, median +9.5% (run 25; run 24: 14.0%); with the LEF's layer and via resistances in the estimate, 22.9% (median -4.1%) on run 23's databases; no single scale reached 16% in earlier trials. What limits it, from the check's breakdown on run 25's databases: the global-route length is 1.05 to 1.57 times the routed length (10% to 90% of nets), and one factor brings at most 56.9% of nets within 10% of it; the net capacitance, at most 29.9% (run 24: 56.7% and 29.4%) | runs 23 to 25, `scripts/rc_correlation.py` | not met |
| Hold between `core_clk` and `axi_clk` | listed at every endpoint, no violation | worst +0.084 ns (fast, `axi_clk` to `core_clk`, `req_wstrb[0]` to `register_write_q[0]`), 824 endpoints, none below 0 | run 25, `scripts/crossing_hold.py` | met |
| DRC | clean | no marker in the kit's main rule tables (runs 24 to 26); the extra rules are left out of `make signoff` (`decks.extra_rules = false`), as a release of over 10,000 cells does, because they take hours on this die: run separately (`signoff run --only drc` with `extra_rules = true`, 862 rules), they left no marker on the GDS of run 23 (155 minutes), run 24 (140 minutes) or run 25 (133 minutes) | runs 23 to 26 | met, main and extra rules |
| LVS | clean | clean (runs 18 and 19 had one short, two pin vias at exactly the Via1 spacing, which the router now keeps 10 nm further apart) | run 25 | met |
| Antennas | clean | no violation; a diode on each of the 293 data inputs that the logic reads, antenna figures on every signal pin of the LEF, and the cumulative ratios repaired to 10% under the kit's limits. A stricter copy of the kit's deck, which does not count a driver that only a higher metal joins, marks no gate on the GDS of runs 25 and 26; on run 24's, before the margin, it marked two at cumulative ratios of 200.87 and 200.93 against 200 | runs 25 and 26, sign-off and `scripts/antenna_strict.py` | met |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass, coverage at least 90% | all pass; coverage 98.9% of lines and 98.4% of branches | run 25, sign-off | met |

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
| `runs/` | the runs table, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in run 25 |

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
`gds` and `views` (LEF with antenna figures on its pins, Liberty for each
corner, netlist, SPEF and SDC).
`make signoff` rebuilds everything from a clean build, runs
`signoff run signoff/trg.toml` and then the project's own checks: the scan
shift simulation through every chain (`make scan`), the four-state check of
the control outputs after each reset (`make xcheck`), the per-stage setup WNS
record (`make stage_wns`), RC correlation at global routing
(`make rc_correlation`), current density on the supply grid
(`make current_density`), utilization and aspect ratio of the final
database (`make final_floorplan`), hold at every endpoint between
`core_clk` and `axi_clk` (`make crossing_hold`), and a stricter reading of
the kit's antenna deck on the final GDS (`make antenna_strict`, a run-time
copy of the deck that does not count a driver that only a higher metal
joins; it fails on any marker). `tests/run_bench.sh [RUN]`
runs the bench alone. A whole `make signoff` took 85 minutes on 8 threads
in run 24: synthesis to placement 4 minutes, the clock stage 5, global
routing 3, the route stage 36, the two ECO rounds with their extractions
18, GDS, views and the sign-off command about 16, and the project's checks
3 (run 23: 74 minutes, with less else running on the machine). The
stricter antenna check joined `make signoff` after run 26; run by itself on
the GDS of runs 24 and 26 it took about 15 minutes each. Runs 20 and 21, on an
earlier and slower machine, took three to four hours.

The outline is frozen at 2201.28 x 1375.92 um of core (die 2208.96 x
1383.48 um, 3,056,052 um2), taken from run 08's global-routing database at
49.8%; the final databases of runs 24 and 25 are at 51.8%.

The flow repairs setup and hold after placement, after the clock tree and at
global routing, where hold repair is bounded to 0.5% of the instances a
pass because each delay cell reroutes its nets. Placement repair runs twice:
between the passes, each gate that the kit offers in one size only (a22oi,
nand4, o21ai and the like) and that drives a path within 0.1 ns of the
+0.60 ns margin with an edge slower than 0.5 ns gets a buffer at its output,
since timing repair buffers such a net near its load and leaves the gate's
slow edge on the long wire (13 gates in run 24). Before that, the buffer
trees that timing-driven global placement builds for the widest nets (the
core reset, 5,041 loads, and `scan_en`, 7,058) are rebuilt as balanced
trees of at most 8 loads a buffer, four levels deep, in place of chains of
up to 14 buffers. Each data input that the logic reads gets an antenna
diode beside its port buffer. From placement repair on,
every stage holds nets to 1.5 ns of transition, tighter than the kit's
2.51 ns, because timing repair does not rebuffer a weak gate on a long net.
After the clock tree, each leaf net whose registers see more than 0.15 ns
of clock slew at the slow corner is split into groups of at most 100 um with
a buffer each; a dummy load that the tree builder leaves on a leaf net does
not keep it from the split (it did in run 20). The detailed router keeps
cuts of different nets 0.23 um apart on Via1 to Via4, 10 nm over the kit's
spacing, because the kit's Magic reading merges cuts at exactly 0.22 um into
one contact, which was the LVS short of runs 18 and 19. Every stage works to
cumulative antenna ratios 10% under the kit's, and writes its database with
the kit's values: OpenROAD's repair margin covers the partial ratios only,
and it reads gate areas from the LEF, so without this two gates of run 24
came out just over the limit in a stricter reading of the kit's deck
(`runs/25_antenna_margin.rst`).

The ECO stage works in two rounds with the flow's extraction between them
(`6_eco`, then `6_final`). Each round repairs setup by resizing cells only,
which leaves every extracted wire valid, gives the driver of each slew or
capacitance miss, of each SRAM input over 0.535 ns and of each clock pin
over 0.18 ns (slow corner) the next larger cell of its kind, with a buffer
beside a signal driver that has none, splits the leaf net of a tree buffer
that has none into groups of at most 100 um with a buffer each, and repairs
hold. It then reroutes what it changed and gives the nets that the reroute
leaves over the antenna ratio a diode, up to two rounds. The incremental
global route of those nets, and the antenna repair's, may end with a little
overflow (one track in one cell in run 25); the router's table stays in the
stage log, and the detailed router takes the detour. Setup repair adds no buffer, because timing repair
on extracted parasitics does not see the wires of a net that a buffer
splits (`runs/20_transition_split_eco.rst`).

The flow's extraction uses the kit's OpenRCX pattern rules, one corner a
session, and scales their capacitance by 1.12 at the slow corner and 0.88 at
the fast one, as sign-off does. The estimates before routing scale wire
capacitance by 1.40 at the slow corner and 0.88 at the fast one, except in
global placement (`runs/11_wire_capacitance.rst`).
