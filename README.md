# Celaeno-LPM

Celaeno-LPM is the IPv4 longest-prefix-match unit of a 12.8 Tb/s switch, in
ASAP7 at 1.2 GHz. Four 800G pipes each present one lookup per cycle. Every
pipe has its own partition (`lpm_pipe`) with a copy of the 8,192-entry
first-level table in eight `fakeram_256x64` macros, and routes longer than
/13 are resolved at the top level (`celaeno_lpm`) in eight bucket banks of
`fakeram7_256x256`, where six pivots are compared at once and the longest
match is returned to the pipe's reorder buffer. Tables are loaded through a
16-bit register ring at 250 MHz.

![Top level, routed (run R8)](runs/celaeno_lpm_route.png)

The figures below are those of sign-off runs S11 and S12 (flow runs P8 and
R8), where both levels said SIGNOFF PASS but the project's own flat timing
across both levels missed hold by 5.0 ps at FF on 46 endpoints into
`u_pipe3`. The design is still **not closed**.

Since then (record `runs/r10_closure_run.rst`): the partition's timing
models carry the partition's derates and the clock pin's slew, and the
partition's `pipe_` input budgets were derived again from the top's
measured port path (450 ps outside, and an earliest arrival of -40 ps). On
the resulting build (runs P10 and R10, commit 03f5c46) the top's sign-off
S14 passed every item but `levels`, and flat timing between the levels read
+5.1 ps of setup and +13.4 ps of hold at FF in `func`; the partition's
sign-off S13 failed on clock slew at one clock gate (72.0 ps at TT against
60 ps), which commit 5eaddb7 fixes by splitting clock gates whose registers
span more than 32 um. One `make signoff RECORD=--record` from a clean
checkout of commit 5eaddb7 had not ended when this was written; the
partition's sign-off on that build (run P11) said SIGNOFF PASS (setup
+5.6 ps, hold +8.3 ps, run into a scratch folder), and so did its release
run L4. Release 1.0
is not declared. Every open item stands in `signoff/pending` with its
figure and cause.

## Targets and results

Each figure names the run that made it. Flow and sign-off runs are recorded
in runs/ (runs.rst has the table). All figures come from one build from an
empty build folder, made as separate make targets while the flow changed
(commits a8d8c14 to e58ced2): the partition's flow inputs are those of
commit acc4ebe (runs P7, P8, sign-off S11), the top's those of commit
e58ced2 (runs T9, C7, R8, sign-off S12 and release L3 on commit d4e82be,
whose flow inputs are the same), and the partition's release run L2 ran on
e58ced2. No single `make signoff` from a clean checkout of one commit was
run. The own checks ("checks") ran on S11 and S12 (`make checks`, record
S12). "bench", "mutants" and "coverage" are those checks of S12 and S11.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate, slowest pipe, half deep, one update per 1,000 cycles | at least 0.992 | 0.999 | bench `throughput` |
| Deep latency without contention | at most 14 cycles | 13 | bench `latency` |
| Setup, slow corner, 5% OCV, 25 ps uncertainty | no negative slack | partition +4.5 ps; top +15.1 ps; flat between the levels +0.9 ps, inside each level met | S11, S12, checks |
| Hold, fast corner | no negative slack | partition +8.6 ps; top +1.9 ps; flat between the levels **-5.0 ps** (46 endpoints into `u_pipe3`), inside each level met | S11, S12, checks |
| Clock insertion, flat | at most 595 ps | 460.2 ps SS, 312.3 ps FF | checks (`flat_clock`) |
| Clock skew, flat | at most 100 ps | 89.1 ps SS, 80.6 ps FF | checks (`flat_clock`) |
| Partition utilization | 53% | 53.2% routed, without fill | P8 |
| SLVT share | at most 28% of cells | 1.6% partition, 4.6% top | P8, R8 |
| Channels | at most 12 um | 10.0 um partition, 10.8 um top | checks (`layout_figures.py`) |
| Static IR drop, partition at virus power | at most 0.4% | 0.221% (VDD), 0.185% (VSS) | S11 |
| Static IR drop, top at virus power | at most 2.0% | 1.020% on VDD, 1.025% on VSS | S12 |
| IR sum of both levels at virus power | at most 2.4% (3% at 1.25x) | 1.078% at worst (`u_pipe2`, VDD), 1.347% at 1.25x | checks (`ir_sum.py`) |
| Routing | M1 to M6 in a partition, M7 at the top | partition 0 violations; top on M2 to M7, 0 violations | S11, S12 |
| DRC, LVS | clean | both pass at both levels | S11, S12 |
| Macro power | 2.5 and 8 mW per fakeram, each partition at its own power | met at both levels; 187.0 mW at the top, 24.61 mW per partition | S11, S12, checks (`macro_power.py`) |
| Scan | at most 800 flops a chain, one domain | 27 chains shift on the final netlists, longest 723 flops, both reset synchronizers off the chains | checks (`scan_shift.py`) |
| BIST on the final netlists | all 40 macros | March C- on 32 L1 macros and 8 banks, bench passes | checks (`gatesim_bist.py`) |
| Cells | about 98,000 placed | 61,572 (4 x 7,091 + 33,208) | P8, R8 |
| Mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | top 30 of 30, 19 of 20 (mutant 92, `rtl/lpm_bist.sv:74`, survives); partition 30 of 30, 20 of 20; lines 100%, branches 99.68% top and 100% partition | S12, S11 |

Cell counts at first synthesis, with `PIVOTS` = 6 (the largest allowed, and
the nearest to the planned size): `lpm_pipe` 5,437 cells against 20,000
planned, and the top's own logic 23,126 cells against 18,000. The partition
is small because its function is a port register, an L1 read select, a
32-slot reorder buffer and a BIST engine beside eight macros. Nothing was
added to reach a size.

## Release

Release 1.0 is **not declared**. The release runs of both levels say
SIGNOFF PASS: `signoff run signoff/lpm_pipe.toml --release` (run L2) and
`signoff run signoff/celaeno_lpm.toml --release` (run L3). What keeps the
release back:

- the project's flat timing across both levels missed hold by 5.0 ps at FF
  on 46 endpoints into `u_pipe3` in S12 (`signoff/pending`, row
  `flat_timing`); it passed in `func` on runs P10 and R10 after the fixes
  above, but has not yet run whole on a build whose two sign-offs pass;
- the one `make signoff` from a clean checkout of one commit (5eaddb7) had
  not ended;
- at the top, control mutant 92 (`rtl/lpm_bist.sv:74`, an engine that
  reports done while idle) survives; the partition's bench catches it.

Closed since the last release candidate (run S8): the top's hold at FF
(S8: -3.2 ps; S12: +1.9 ps), flat clock skew (S8: 140.3 ps; now 89.1 ps),
the partition's slew at one 96-load net (S10), and the ECO's detailed
route, which had stopped on DRT-1231 (R7). The hand-off views of both
levels were built and read back on the databases of runs P8 and R8
(`make views`).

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
