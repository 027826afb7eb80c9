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

The picture is run 28's final database: the SRAM rows along the north
edge, the receive pins on the south edge, and the capture strips at the
west and east edges.

## Status

The block is **not signed off**, because one of the project's own checks
fails.

- Release 1.0 (commit 765dbf8) ended in `SIGNOFF PASS` in its release run,
  run 29, on the machine that made it, with every check judging, the lock
  and record checks included.
- The RC correlation check fails: 24.2% of the nets over 100 um have a
  global-routing estimate within 10% of the extracted wire delay, against
  90% (run 28). After three attempts it stays listed in `signoff/pending`
  with its cause.
- Release 1.0 does not repeat on another host. A clean rebuild of 765dbf8 on
  another machine of the same kind (run 30), and one on the project's
  current machine (run 31), agree with each other byte for byte but depart
  from run 28 at the floorplan, because that stage ordered registers by
  their memory addresses. Their sign-off setup is +0.234 ns, power
  41.23 mW and wire length 5.1892e6 um, and `SIGNOFF FAIL` follows from the
  record check alone (13,282 excepted endpoints against 13,264 recorded,
  and the wire length against 5.0786e6 um). The integration notes give
  every figure that moves.
- The main branch is on its way to release 1.1 and is not released. It
  carries flow library 1.1 (the floorplan no longer depends on the host,
  the cells' Liberty is the one sign-off reads, and `core_clk` has a
  planned tree) and an ECO margin of 0.30 ns. Its one full run, run 34,
  ended in `SIGNOFF FAIL`, because the tree's nets were named as their
  buffers, which the netlist checks refuse. That naming is fixed, and the
  fix was checked at the clock stage only. No `make signoff` of the main
  branch has passed, and no figure below describes it. Run 34's stage
  figures are in `runs/34_confirm.rst`.

Every figure below comes from run 28, `make signoff` on a clean clone of
commit e97a461, whose flow, RTL and sign-off configuration run 29 repeated
with the same figures. The report lines are quoted in the run records.

## Targets

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Core clock, setup at sign-off | 8.533 ns at the slow corner, WNS at least 0 | +0.076 ns | run 28 | met |
| Setup WNS after placement | at least +0.60 ns | +0.640 ns | run 28 | met |
| Setup WNS after the clock tree | at least +0.35 ns | +0.362 ns | run 28 | met |
| Setup WNS after global routing | at least +0.15 ns | +0.387 ns | run 28 | met |
| Hold, `func` and `shift` | no violation | +0.058 ns (fast) | run 28 | met |
| Hold between `core_clk` and `axi_clk` | every endpoint listed, none below 0 | +0.089 ns over 825 endpoints (fast) | run 28 | met |
| Clock slew | 150 ps (typical) | 113.4 ps | run 28 | met |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over | run 28 | met |
| Cells, as sign-off counts them | 38,000 planned at C = 6, first estimated at 32,000 | 37,408 | run 28 | met |
| SRAM macros | 8 | 8 | run 28 | met |
| Utilization at 1.6:1 | 50% (48% to 52%) on the final database | 51.2% | run 28 | met |
| Die area, frozen outline | 3,055,000 to 3,057,000 um2 | 3,056,052 um2 | run 28 | met |
| Receive throughput | 8 symbols per cycle | 8.0, from decoded good frames | run 28 | met |
| Full-slot reply | 262 cycles | 262 | run 28 | met |
| Turnaround | at most 14 cycles, equal on every lane | 10, spread 0 | run 28 | met |
| Static IR drop, block's share | 1% per rail, slow corner | 0.16% (VDD), 0.26% (VSS) | run 28 | met |
| Current density | the kit's DC limits, slow corner | 31.5% of the limit at worst (Metal1) | run 28 | met |
| RC correlation | 90% of nets over 100 um within 10% | 24.2% | run 28 | not met |
| DRC, main rules | no marker | 0 | run 28 | met |
| DRC, extra rules (862, run apart) | no marker | 0 | run 28's GDS, whose DEF run 29 repeated | met |
| LVS | clean | clean | run 28 | met |
| Antennas | no violation | 0 nets | run 28 | met |
| Line coverage | at least 90% | 98.9% | run 28 | met |
| Mutants caught | at least 85% | 100% | run 28 | met |
| Scan shift through every chain | every bit through | 10 of 10 chains | run 28 | met |
| No unknown control output after reset | four-state simulation | 0 unknown | run 28 | met |

## Closed and open

Closed in runs 28 and 29: timing in both modes at three corners, every
stage margin, the electrical limits, DRC and LVS, antennas, the drop and
current density at the slow corner, the floorplan rules, scan, the bench
figures, the hand-off views and their check, and the closure items of the
design review: the AXI ready outputs are low in every cycle that starts with
the core in reset, the throughput figure is measured from decoded frames,
the ECO reroute has an overflow bound, 500 pF of decap is placed, the clock
gates follow the kit's list, the clock split no longer buffers data nets,
skew is reported for each clock, `make signoff` writes nothing into the
checkout and lets the record check judge.

Open: the RC correlation target.

## Releases

Every release is a row of `releases.csv`, with the full commit hashes:

| Release | Commit | Flow library | Flow commit | Release run | Verdict | Open |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 765dbf8 | 1.0 | 2347995 | 29 | SIGNOFF PASS on its own machine; not signed off | rc_correlation: 24.2% of nets within 10% against 90% (run 28); a rebuild on another machine of the same kind failed the record check |

Release 1.0 is commit 765dbf8, which follows run 29's record with the
design review's closing rows. Its flow library, RTL and sign-off
configuration are those of commit 2347995, which run 29 ran. Rebuilds of
it on other hosts (runs 30 and 31) depart at the floorplan, as the status
above says, and commit 3bf92e0 removed the cause, so the flow library after
release 1.0 is version 1.1.

A clone carries branch `main` and no tags. `make tags` creates them from
the table: an annotated `v<release>` on the release commit and
`flow-<flow library>` on the flow commit. It checks every commit first, so
a commit that the clone lacks fails the command before any tag is made. A
tag already on the same commit is kept, and one on another commit fails.

The flow library's version is in `flow/lib/VERSION`, and every stage log
prints it (`flow: library 1.1`). `make signoff` leaves
`build/trg/run_manifest.txt` with the commit, the tool versions, the kit,
the host and the hash of every stage output, and each run record carries
it. Runs 28 and 29 came before the manifest, and run 31's is kept as
`runs/31_manifest.txt`.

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
the flow through global placement with its checks, and
`signoff run signoff/trg.toml --early` on the placed database.

`make STAGE` builds the flow up to a stage (`synth`, `floorplan`,
`global_place`, `place`, `cts`, `global_route`, `route`, `final`, `gds`,
`views`), and each stage is redone only when the content of its inputs
changes. `make signoff` rebuilds everything from a clean build, runs
`signoff run signoff/trg.toml` and then the project's own checks. It took
85 minutes on 8 threads (run 26). It writes `build/trg/run_manifest.txt`
after the views, which `make manifest` also writes on its own, and
`make manifest PARTIAL=1` lists what a partial build lacks. `make tags`
creates the release tags of `releases.csv`. `tests/run_bench.sh [RUN]` runs
the bench alone. `make record` rewrites `runs/signoff.csv` from a full sign-off run
after a deliberate change, so that the record check of later runs judges
against it. The flow itself is described in the specification's
Implementation section, and the flow guide tells the owner of the next block
how to use the flow library.
