# Celaeno-LPM

Celaeno-LPM is the IPv4 longest-prefix-match unit of a 12.8 Tb/s switch, in
ASAP7 at 1.2 GHz. Four 800G pipes each present one lookup per cycle. Every
pipe has its own partition (`lpm_pipe`) with a copy of the 8,192-entry
first-level table in eight `fakeram_256x64` macros, and routes longer than
/13 are resolved at the top level (`celaeno_lpm`) in eight bucket banks of
`fakeram7_256x256`, where six pivots are compared at once and the longest
match is returned to the pipe's reorder buffer. Tables are loaded through a
16-bit register ring at 250 MHz.

![Top level, routed (run R13)](runs/celaeno_lpm_route.png)

The figures below come from one `make signoff RECORD=--record` from a clean
checkout of commit 1850026 with an empty build folder (runs P13 to R13,
sign-offs S18 and S19; record `runs/r13_release_run.rst`). On that run the
partition `lpm_pipe` says SIGNOFF PASS (S18, and release run L7), and the
top `celaeno_lpm` says SIGNOFF FAIL (S19) on two items, both on the scan
ports' wires into the partitions:

- setup -7.8 ps at SS in `func` and `bist`, `scan_in[10]` into
  `u_pipe2/scan_in[2]` (4 of 19,050 endpoints, 17.0 ps in all);
- slew over the partition pins' 100 ps limit at 3 pins, up to 127.5 ps at
  `u_pipe2/scan_in[0]`.

The design is therefore **not signed off** and **not closed**, and release
1.0 is not declared. The partition's timing models now give each input's
setup and hold as tables over the pin's slew, and flat timing between the
levels (-7.2 ps) now agrees with the top's own sign-off (-7.8 ps); before
(S17) the top passed a path that flat timing missed by 23.8 ps. The cause
of both misses is traced to the top's timing ECO (its slew repair sees no
wire on the nets it makes, and its route of the whole top keeps no setup
margin); see `signoff/pending` and the record. The earlier build of S15
and S17, which passed at both levels, ran from two commits and missed flat
setup (`runs/r10_closure_run.rst`).

## Targets and results

Each figure names the run that made it. Flow and sign-off runs are recorded
in runs/ (runs.rst has the table). All figures are from the run of commit
1850026 described above: the partition's flow run P13 and sign-off S18,
the top's flow runs T14, C12 and R13 and sign-off S19, and the project's
own checks ("checks", `scripts/checks.sh`, run on S18 and S19 by hand,
since `make signoff` stops at a failed sign-off). "bench", "mutants" and
"coverage" are those items of S19 and S18. `runs/signoff.csv` holds the
figures of S18 and S19.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest pipe, half deep, one update per 1,000 cycles | at least 0.992 | 0.999 | bench `throughput` |
| Deep latency without contention | at most 14 cycles | 13 | bench `latency` |
| Setup, slow corner, 5% OCV, 25 ps uncertainty | no negative slack | partition +5.6 ps; top **-7.8 ps** (`scan_in[10]` into `u_pipe2`, `func` and `bist`); flat **-7.2 ps** between the levels and **-2.1 ps** inside the top | S18, S19, checks |
| Hold, fast corner | no negative slack | partition +8.3 ps; top +9.6 ps; flat +8.9 ps, every mode | S18, S19, checks |
| Clock insertion, flat | at most 595 ps | 451.4 ps SS, 298.9 ps FF | checks (`flat_clock`) |
| Clock skew, flat | at most 100 ps | 91.7 ps SS, 70.4 ps FF | checks (`flat_clock`) |
| Clock slew | at most 60 ps | partition 50.5 ps, top 42.7 ps at TT | S18, S19 |
| Partition utilization | 53% | 53.3% routed, without fill | P13 |
| SLVT share | at most 28% of cells | 1.5% partition, 4.1% top | checks (`layout_figures.py`) |
| Channels | at most 12 um | 10.0 um partition, 10.8 um top | checks (`layout_figures.py`) |
| Static IR drop, partition at virus power | at most 0.4% | 0.191% (VDD), 0.183% (VSS) | S18 |
| Static IR drop, top at virus power | at most 2.0% | 0.998% on VDD, 1.028% on VSS | S19 |
| IR sum of both levels at virus power | at most 2.4% (3% at 1.25x) | 1.078% at worst (`u_pipe2`, VSS), 1.347% at 1.25x | checks (`ir_sum.py`) |
| Electrical | slew and load within the limits | partition met; top **3 pins** over the partition pins' 100 ps slew limit (up to 127.5 ps) | S18, S19 |
| Routing | M1 to M6 in a partition, M7 at the top | partition 0 violations; top on M2 to M7, 0 violations | S18, S19 |
| DRC, LVS | clean | both pass at both levels | S18, S19 |
| Macro power | 2.5 and 8 mW per fakeram, each partition at its own power | met at both levels; 187.6 mW at the top, 24.73 mW per partition | S18, S19, checks (`macro_power.py`) |
| Scan | at most 800 flops a chain, one domain | 27 chains shift on the final netlists, 12,899 flops | checks (`scan_shift.py`) |
| BIST on the final netlists | all 40 macros | March C- on 32 L1 macros and 8 banks, bench passes | checks (`gatesim_bist.py`) |
| Cells | about 98,000 placed | 64,672 (4 x 7,195 + 35,892) | P13, R13 |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | top 30 of 30, 19 of 20 (mutant 92, `rtl/lpm_bist.sv:74`, survives); partition 30 of 30, 20 of 20; lines 100%, branches 99.68% top and 100% partition | S19, S18 |

Cell counts at first synthesis, with `PIVOTS` = 6 (the largest allowed, and
the nearest to the planned size): `lpm_pipe` 5,437 cells against 20,000
planned, and the top's own logic 23,126 cells against 18,000. The partition
is small because its function is a port register, an L1 read select, a
32-slot reorder buffer and a BIST engine beside eight macros. Nothing was
added to reach a size.

## Release

Release 1.0 is **not declared**. On the run of commit 1850026 the
partition's release run L7 (`signoff run signoff/lpm_pipe.toml --release`)
says SIGNOFF PASS; the top's release run was not made, since its sign-off
S19 failed. `make views` built every view of both levels on that build and
read each back; the top's read-back with the partition's views reads the
same setup miss (-7.5 ps at `u_pipe2/scan_in[2]`). What keeps
the release back:

- the top misses setup by 7.8 ps at SS in `func` and `bist` at
  `scan_in[10]` into `u_pipe2/scan_in[2]` and slew at 3 partition pins
  (`signoff/pending`, rows `celaeno_lpm:slack` and
  `celaeno_lpm:electrical`), and flat timing misses setup by 7.2 ps between
  the levels and 2.1 ps inside the top (row `flat_timing`);
- so no `make signoff` from a clean checkout of one commit has passed at
  both levels;
- at the top, control mutant 92 (`rtl/lpm_bist.sv:74`, an engine that
  reports done while idle) survives; the partition's bench catches it.
  It is not proved equivalent at the top.

Closed since run S17: the difference between the partition's timing model
and flat timing at a slow partition pin (46.8 ps in S17, 0.6 ps in S19), by
setup and hold tables over each input's slew and a 100 ps slew limit on
each partition input (commits c0b00ad, 1850026).

Commit 25f935f gives the top 40% of slew margin in its electrical repair
before routing and 15 ps of setup margin in its timing ECO, against the
two misses of S19. No whole run of that commit has ended yet, so no figure
above comes from it.

## RTL freeze

The RTL was frozen at commit 94a0605. Its last change gave the top a tenth
`core_clk` scan chain, because nine chains would have held 802 flops each.
From here on, an RTL change needs a reason from a report, a review row or a
failing test, named in its commit message. Two have been made since:

| Commit | Change | Reason |
|---|---|---|
| 8740b27 | each bucket bank keeps its own copy of the BIST-active register and selects its own write data | run S4: -46.3 ps setup from the one register at the spine's south end to bank 0's write data (DR-6) |
| ec2058b | the spine's check that every copy equals the engine's register waits for eight reset cycles and is left out of synthesis | run S5: `gatesim` failed at seeds 2 and 3, whose registers start random |

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/celaeno_lpm.toml --only lock,design,bench,mutants,coverage`,
the partition's flow through placement, the early sign-off of both levels
and `scripts/check_floorplan.py` on the placed partition. It takes about 10
minutes.

Other targets:

| Target | What it does |
|---|---|
| `make lpm_pipe-route`, `make celaeno_lpm-route` | a level's flow through routing, fill and GDS (also `-synth`, `-floorplan`, `-pdn`, `-place`, `-cts`); the top first builds the partition and its abstract |
| `make signoff` | both levels' flows, both whole sign-off runs and the project's own checks (several hours); `RECORD=--record` writes the figures to `runs/signoff.csv` |
| `make views` | the hand-off views of both levels (GDS, LEF, SS and FF Liberty with the derates' loss on each input, SPEF, netlists with and without supplies, each mode's SDC), each read back by a tool that uses it |
| `make vectors` | the virus workload's port values, one line per `core_clk` edge of the power window, in `build/vectors/virus_ports.txt` (format in `doc/integration.rst`) |
| `make checks` | the project's own checks on the sign-off runs (`scripts/checks.sh`) |
| `make script-tests` | each own check on a bad input, which it must reject |
| `make model` | the Murphi and Python models |
| `bash tests/x_check.sh` | the four-state reset check in Icarus |

Every stage writes under `build/` and reruns only when the content of its
inputs changed.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout, Python 3, and `rumur` from Debian for `make model`. The ASAP7
platform of OpenROAD-flow-scripts is used where it lies (`$FLOW_HOME`).

## Own checks

`signoff` does not judge flat timing across the levels or a few targets of
the specification, so the project holds them with its own scripts, each of
which was seen to reject a bad input (run K1).

| Check | Script | Target |
|---|---|---|
| Flat timing | `scripts/flat_sta.sh flat_timing` | setup and hold over both levels' final netlists with each copy's SPEF, every mode, SS and FF |
| Flat clock | `scripts/flat_sta.sh flat_clock` | insertion at most 595 ps and skew at most 100 ps from `core_clk` to every register and macro clock pin |
| BIST-active paths | `scripts/flat_sta.sh bist_paths` | every path from a BIST-active register timed in `func` |
| IR sum | `scripts/ir_sum.py` | the top's drop at each partition's pins plus the partition's own, at most 2.4% |
| Macro power | `scripts/macro_power.py` | each fakeram at exactly its specified power, each partition at its own run's |
| Virus activity | `scripts/virus_activity.py` | every bank read toggles its address pins and capture flops |
| Layout figures | `scripts/layout_figures.py` | partition utilization 53%, SLVT at most 28%, channels at most 12 um |
| Scan shift | `scripts/scan_shift.py` | every chain of the final netlists shifts, at most 800 flops a chain |
| Gate-level BIST | `scripts/gatesim_bist.py` | the bench's BIST run on the final netlists, all 40 macros |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and macro models |
| `model/` | Python reference and queue models, Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`, and the flow's) |
| `flow/` | Yosys and OpenROAD stages and the per-level floorplan, grid and clock scripts |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the four-state check, the own checks' tests, and the virus vector set (`tests/cases/`, written by `tests/virus_vectors.py`) |
