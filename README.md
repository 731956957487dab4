# boxelder-l15

boxelder-l15 is the uniform-buffer L1.5 cache of a GPU shader cluster. It
takes 16-byte reads from 8 shader cores, looks them up in 4 line-interleaved
banks of 16 KB, and fetches misses as 64-byte lines from L2 over an AXI4 read
master. A hit returns in 6 core cycles, a fill reaches every waiting core in
the same cycle, and lines that an active draw uses are pinned against
replacement. It is hardened on ASAP7 at 1.1 GHz as a bank partition
(`l15_bank`, placed 4 times) and a top (`l15`), with 34 SRAM macros.

![Top level after routing: four partitions around the spine, fill SRAMs at the east end](doc/images/l15_routed.png)

The routed bank partition is in [doc/images/l15_bank_routed.png](doc/images/l15_bank_routed.png), generated with the top's picture by `make pictures`.

## Targets and results

Both levels are signed off. The bank figures come from the whole sign-off run
of `l15_bank` on commit bcc89e5, and the top figures from the whole run of
`l15` on commit bca9a36, whose bank sources are the same; both ended SIGNOFF
PASS and wrote their rows of `runs/signoff.csv` (run 010). The project's own
checks ran on the output of those two runs (`make own-checks`, on commit
bca9a36 with the clock check's shift fix of the next commit). Bench figures
come from both runs.

| Target | Limit | `l15_bank` | `l15` | Met |
|---|---|---|---|---|
| Setup slack at SS, 909 ps, 5% OCV, 27 ps uncertainty | at least 0 | +62.2 ps | +11.8 ps | yes |
| Hold slack at FF, 8 ps uncertainty | at least 0 | +9.7 ps | +6.6 ps | yes |
| Flat timing, both netlists with each copy's parasitics | setup and hold at least 0 | | +21.4 ps setup (SS), +6.6 ps hold (FF) | yes |
| Clock insertion from the corner pin, flat | at most 595 ps | | 513.5 ps (SS) | yes |
| Clock skew over all sinks, flat | at most 100 ps | | 43.2 ps (SS) | yes |
| Clock slew at register pins, TT | at most 60 ps | 33.4 ps | 37.9 ps | yes |
| SLVT share of cells | at most 25% | 0% | 9.7% | yes |
| Partition utilization (cells, taps and macros over the core) | 53%, 50 to 56% accepted | 55.1% | | yes |
| Plain channels at the top | at most 12 um | | 10.4 um west and centre; 17.1 and 25.0 um at the fill SRAMs | no |
| Static IR drop, each rail, from the chip's bumps | 0.6% + 2.4% = 3% | 0.46% | 1.62% VDD, 1.90% VSS | yes (sum 2.08%, 2.36%) |
| Hit latency, pin to pin | at most 8 cycles | 6 | 6 | yes |
| Sustained hits over all banks | at least 4.0 a cycle | 4.000 | 4.000 | yes |
| Sustained line fills | at least 0.5 a cycle | 0.500 | 0.500 | yes |
| Wire capacitance after global route against extraction | 90% of nets within 15% | 36.9% | 41.2% | no |
| Pre-route slack of the 200 worst endpoints against routed | at most 30 ps better | +80.4 ps at placement | +293.5 ps at placement | no |
| Scan chains flush a pattern | every chain | 4 chains | 21 chains with the banks' | yes |
| Control outputs known after reset, four-state netlist | no X | | none unknown | yes |
| DRC and LVS | clean | clean | clean (deck on a sample of windows) | yes |
| Router violations | none | 0 | 0 | yes |
| Synthesized cells | planned 23,000 and 16,000 | 23,358 | 37,341 (own) | top over its estimate |

The die is 475.2 by 257.0 um (122,145 um2, ratio 1.85:1), with partitions of
227.2 by 88.0 um (20,001 um2) at 53% utilization placed 2x2 around an 81 um
spine. Total power on the workload is 274 mW at the typical corner, 59.1 mW
of it in each partition. SRAM figures rest on typical-only timing views and
are estimates. A fill reaches the cores 9 cycles after its last AXI beat.

## State

Both levels are routed to GDS and signed off by whole sign-off runs in modes
`func` and `shift` at the SS, TT and FF corners. Three of the project's own
targets are missed and stand in `signoff/pending` with their figures: the
plain channels beside and between the fill SRAMs at the east end of the
spine (17.1 and 25.0 um against 12 um), the correlation of global-route wire
capacitance with extraction (the estimates are high), and the pre-route
slack of the worst endpoints, which is optimistic against routed slack at
placement and after the clock tree. The spine grew from the planned 52 um to
81 um so that global routing of the top had no overflow (run 005); this
changes the die ratio from the planned near 2:1 to 1.85:1.

The sign-off's deck checks a sample of the top's windows, not the whole die.
The top's functional mode holds `scan_en` low by case analysis, while the
bank's times its own `scan_en` at the core period (Specification, Scan and
clock gating).

The RTL is ready to freeze. The testbench passes all 12 runs, reaches 100% of
the lines at both levels and 100% and 99.6% of the branches at the bank and
the top (the test-mode bypass of the reset synchronizer is the one branch
not taken), and catches every mutant of both draws at both
levels. CI runs these checks, the bank flow through global placement with its
layout check, the equivalence of the placed bank netlist with its RTL, the
early constraint checks and the own checks' broken cases, in about 16
minutes on this machine (15.7 minutes on a clean clone of commit ad7cc80). The protocol models pass (`make model`).
`make signoff` rebuilds both levels from a clean checkout and runs the
sign-off and the project's own checks.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI): the sign-off's function checks at both levels, the bank through global placement with its layout check, the equivalence of that netlist, and the early constraint checks of both levels |
| `make bench` | the testbench runs in the simulator |
| `make model` | the protocol models (outside CI) |
| `make bank`, `make top-placed` | the bank, and both levels, through placement |
| `make signoff` | both levels to GDS, the sign-off of each, and the project's own checks |

The sign-off command `signoff` is a tool that the project needs, with
Verilator, OpenROAD, OpenSTA, KLayout and Rumur. The synthesis, placement and
routing, simulation and equivalence tools, their versions and the step that
each runs are listed in [tools/README.rst](tools/README.rst). The flow
reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`. `build/` holds
every generated file and is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/`, `model/` | testbench, reference model, SRAM models, protocol models |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | kit set-up, one script a stage, per-level settings, layout check |
| `checks/` | the project's own checks of the targets that the sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the installed tools |
