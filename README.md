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

## Release 1.2.3

Release 1.2.3 is commit 38664e5. Run 046 built it from a clean clone
with an empty build folder, at eight threads, and signed off both levels
with the release bars (`make signoff THREADS=8 SIGNOFF_FLAGS=--release`,
then `make handoff THREADS=8`):

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`make signoff` then ends in error, as it did for releases 1.0 to 1.2.2,
because two of the project's own checks fail: `wire_cap` and
`preroute_slack`, the two correlation targets of the hand-off's done
condition. The project defines the block as signed off only when `make
signoff` passes, so release 1.2.3 is not signed off by that definition
either.

Release 1.2.3 is release 1.2.2 with the reset pins' paths to the handshake
outputs bounded and timed (runs/042_reset_paths.rst,
runs/043_port_skew.rst); the RTL, the testbench and the floorplan are those
of release 1.2.2.

* **The reset pins' paths to the handshake outputs were untimed.** The
  handshake outputs are ANDed with the reset synchronizers' outputs, which
  clear asynchronously with the pins, so that they are low from the cycle in
  which a reset pin falls. No constraint bounded those paths and the timers
  did not carry a flop's clear through to its output, so no stage repaired
  them and the sign-off reported none. On release 1.2.2's layout the path
  from `rst_n` to `core3_rsp_valid` took 684.6 ps at SS against the 549 ps
  that the output's budget leaves, and the one to `axi_rready` 558.0 ps
  against 429 ps (run 042).
* **Now bounded.** The top's constraints enable the timer's clear and
  preset arcs and give `rst_n` in func a maximum delay of one core period to
  the gated outputs, less each output's budget: 549 ps to the core outputs
  and 429 ps to the L2 ones, counted from the pin. The flow repairs them and
  the sign-off times them at SS and FF. `presetn` to `pready` and `pslverr`,
  and every such path in shift, would need a 10 ns maximum delay, over the
  specification's 909 ps limit, so a new own check, `reset_paths`, times them
  against their 6.0 ns bounds. The bounds and routed figures are in the
  integration notes (Resets).
* **A clock driver sized for its load.** With the new layout the tree's move
  of `u_fill1`'s clock pin up its branch loaded a `BUFx4`, whose other leaf
  put `u_axi_ar`'s valid register 51.3 ps after the port registers' mean,
  and the record run failed the sign-off's port skew (run 043). The driver of
  each net that takes an SRAM pin is now sized up until the pin's slew is
  within the tree's 45 ps.
* **Specification corrections.** The specification, the interface
  specification and the integration notes now state what the block does on
  `axi_rready` after parked reads, the L2 latency that the 52 entries cover
  (92 cycles from the AR handshake to the first beat), the rate of one bank's
  misses (two ARs every 3 cycles with 4 credits), when ready returns after a
  credit pulse, the first APB transfer's wait states, `STATUS[4]`, the
  traffic that sustains 4 hits a cycle, the victim walk around pinned ways,
  and the ECO's slew and capacitance margins (10%).

The design review lists the reset path fault as A1 (doc/design_review.rst,
Reset path review).

The table below compares the release runs against the targets of release
1.2 (runs/024_release.rst, runs/039_release.rst, runs/041_release.rst,
runs/046_release.rst); the hold buffers are counted by `make hold-census`.

| Figure | Release 1.1 (run 024) | Release 1.2.1 (run 039) | Release 1.2.2 (run 041) | Release 1.2.3 (run 046) | Target | Met by 1.2.3 |
|---|---|---|---|---|---|---|
| `wire_cap`, share of nets over 20 um within 15% of extraction | bank 67.2%, top 77.2% | bank 66.7%, top 77.8% | bank 65.1%, top 78.1% | bank 65.1%, top 77.6% | at least 90% | no |
| `preroute_slack`, worst endpoint over routed at placement, tree, global route | bank +79.9 ps at placement; top +133.0, +146.6, +139.1 ps | bank +117.1, +25.1, -15.2 ps; top +140.8, +206.1, +156.5 ps | bank +32.8, -7.4, -5.1 ps; top +188.4, +198.2, +156.8 ps | bank +32.8, -7.4, -5.1 ps; top +194.8, +208.2, +174.8 ps | at most +30 ps | no (bank: 5 endpoints at placement) |
| Endpoints over 30 ps at placement, tree, global route | | bank 24, 0, 0; top 158, 62, 73 | bank 5, 0, 0; top 97, 43, 45 | bank 5, 0, 0; top 104, 105, 75 | none | no |
| Fill bus endpoints among the top's 200 worst | | 4 | 27 | 45 | | |
| Bank cell area, workload power at TT | 4,395.5 um2, 58.979 mW | 4,387.1 um2, 58.974 mW | 4,396.5 um2, 58.934 mW | 4,396.5 um2, 58.934 mW | at most 2% above 1.1 | yes (0.0%, -0.1%) |
| Top cell area, workload power at TT | 9,104.9 um2, 271.75 mW | 9,119.1 um2, 271.75 mW | 9,133.1 um2, 272.04 mW | 9,134.2 um2, 271.76 mW | at most 2% above 1.1 | yes (+0.3%, 0.0%) |
| Hold buffers | bank 824, top 848 | bank 827, top 1,090 | bank 907, top 1,049 | bank 907, top 769 | at most 10% above 1.1 (906, 932) | no: bank by 1; top met |
| Hold buffers off the kit's list | bank 30, top 4 (`BUFx4`) | none | none | none | none | yes |
| Every sign-off figure and own check of 1.1 | met | met | met | met; bank setup +60.4 ps, top +33.8 ps, hold +5.0 and +6.6 ps | still met | yes |
| Reset pins to the handshake outputs, worst routed at SS | not timed | not timed | not timed (684.6 ps to `core3_rsp_valid` against 549 ps, run 042) | 481.0 ps against 549 ps (core), 390.7 ps against 429 ps (L2), 311.4 ps against 6.0 ns (APB) | within the bounds | yes |

The reset paths cost the top 13.4 ps of setup slack (+47.2 to +33.8 ps);
hold rose from +6.4 to +6.6 ps. The top's hold buffers fell from 1,049 to
769, below their bound again, most of the fall on the fill SRAMs' inputs
(311 to 123), whose clock drivers were sized up; why the count fell that far
was not traced. The bank's stay one over. The top's pre-route gap grew (mean at
global routing +16.8 to +29.2 ps), led by the fill bus as before.

### Figures of release 1.2.3

Every figure below comes from run 046; `runs/signoff.csv` holds the
sign-off's, recorded by run 045, which run 046 matched figure for figure.

| Target | Limit | `l15_bank` | `l15` | Met |
|---|---|---|---|---|
| Setup slack at SS, 909 ps, 5% OCV, 27 ps uncertainty | at least 0 | +60.4 ps | +33.8 ps | yes |
| Hold slack at FF, 8 ps uncertainty, SRAM checks derated 10% | at least 0 | +5.0 ps | +6.6 ps | yes |
| Setup slack in shift, 10 ns, `scan_en` timed as data | at least 0 | +4.63 ns | +590.6 ps | yes |
| Reset pins to the handshake outputs at SS: `rst_n` in func (sign-off), `presetn` and shift (own check `reset_paths`) | 549 ps (core), 429 ps (L2), 6.0 ns | | 481.0 ps, 390.7 ps, 311.4 ps; shift 481.0 ps | yes |
| Flat timing, both netlists with each copy's parasitics, func and shift | setup and hold at least 0 | | +33.8 ps setup (SS), +5.1 ps hold (FF); `scan_en` reaches all 42,765 scan enables | yes |
| Clock insertion from the corner pin, flat | at most 595 ps | | 461.5 ps (SS) | yes |
| Clock skew over all sinks, flat | at most 100 ps | | 53.4 ps (SS) | yes |
| Port register skew about the mean, SS | at most 45.45 ps | 16.1 ps | 31.8 ps | yes |
| Clock slew at register pins, TT | at most 60 ps | 37.3 ps | 44.9 ps | yes |
| SLVT share of cells | at most 25% | 0% | 8.9% | yes |
| Partition utilization (cells, taps and macros over the core) | 53%, 50 to 56% accepted | 54.1% | | yes |
| Plain channels at the top | at most 12 um | | 10.4 um west and centre, 11.0 and 2.0 um at the fill SRAMs; wider gaps hold 15 to 26% logic | yes |
| Die area | at most 122,150 um2 | | 122,145 um2 | yes |
| Static IR drop, each rail, from the chip's bumps | 0.6% + 2.4% = 3% | 0.46% | 1.61% VDD, 1.89% VSS | yes (sum 2.08%, 2.35%) |
| Hit latency, pin to pin | at most 8 cycles | 6 | 6 | yes |
| Sustained hits over all banks | at least 4.0 a cycle | 4.000 | 4.000 | yes |
| Sustained line fills | at least 0.5 a cycle | 0.500 | 0.500 | yes |
| Wire capacitance after global route within 15% of extraction | 90% of nets over 20 um | 65.1% | 77.6% | no |
| Pre-route slack of the 200 worst endpoints against routed, worst / 90th percentile at placement, tree, global route | at most 30 ps better | +32.8 / +22.6, -7.4 / -12.2, -5.1 / -7.9 ps (5 endpoints over at placement) | +194.8 / +130.8, +208.2 / +123.6, +174.8 / +101.4 ps (104, 105 and 75 endpoints over) | no |
| Scan chains flush a pattern | every chain | 4 chains | 21 chains with the banks' | yes |
| Control outputs known after reset, four-state netlist | no X | | none unknown | yes |
| DRC and LVS | clean | clean (deck on 42 of 207 windows) | clean (deck on 250 of 1,248 windows) | yes |
| Router violations | none | 0 | 0 | yes |
| Synthesized cells | planned 23,000 and 16,000 | 23,349 | 36,967 (own) | top over its estimate |

The die is 475.2 by 257.04 um (ratio 1.85:1), with partitions of 227.2 by
88.0 um placed 2x2 around an 81 um spine. Total power on the workload is
271.76 mW at the typical corner, 58.93 mW of it in each partition. SRAM
figures rest on typical-only timing views and are estimates. A fill reaches
the cores 9 cycles after its last AXI beat.

### Open items

| Item | Figure in run 046 | Cause |
|---|---|---|
| Wire capacitance after global routing (`signoff/pending`) | 65.1% (bank) and 77.6% (top) of nets within 15%, against 90% | The global route's lengths are right; the capacitance per um follows each net's coupling to its neighbours. A table fitted with crowding factors on the global route's usage came nearer (72.7% and 78.4%), but nets of equal crowding still spread by about 20%, and that table made the top's global route stage pad misses that no other stage saw, so it is not in use (runs 025 to 035, fourth attempt). The check does not pair nets that a routed repair split (89 at the top). |
| Pre-route slack (`signoff/pending`) | bank +32.8 ps at placement (5 endpoints over); top +194.8, +208.2 and +174.8 ps (104, 105 and 75 endpoints over) | The bank's 5 run from one tag SRAM's output (`u_tag3`) into one MSHR entry's tag field, 31.6 to 32.8 ps better at placement. At the top the fill bus leads (45 endpoints, +124.8 ps on the mean at placement, nearly all of it in the data path of its crowded wires), then the spine's register paths (39, +64.6 ps). Margins derived from the gaps met the bank's later stages but broke the top (runs 027, 028). |
| Reset pins driven late in the cycle | the handshake outputs follow a reset pin in the same cycle only if it falls within 38.3 ps (L2 outputs) or 68.0 ps (core outputs) of the clock edge at SS | The bounds count from the pin. A reset driven like a core input, 360 ps into the cycle, would need 189 ps to the core outputs and 69 ps to the L2 ones, while the synchronizer's clear alone takes 75.1 ps at SS and the wire from the south-west corner crosses the die: for such a reset the outputs fall one cycle late (integration notes, Resets). |
| Reset paths outside the sign-off | `presetn` to `pready` and `pslverr` in func, 311.4 ps at SS; both reset pins to every gated output in shift, 481.0 ps at SS; bound 6.0 ns each | A 6.0 ns bound behind a 4.0 ns output budget needs a 10 ns maximum delay, over the specification's 909 ps limit for one, so the constraints cannot hold these paths and the sign-off does not time them; the own check `reset_paths` does, at SS and FF. |
| Hold buffers over the bound | bank 907 against 906 | The counts move by a hundred or more with any change of the layout (runs 038 and 040: 973 to 1,164 at the top among the trials that kept the hold margins; 769 in run 046). The bank's SRAM pins take 446 and its input ports 445. |
| Hold buffers on input ports | 435 at the top, 445 in the bank | An input's minimum delay counts from the reference register's early clock and the capture from the port register's late clock, with no common path credited (runs/021_hold_buffers.rst); in run 038's layout the capture register of `axi_rdata[67]` had its clock 41 ps after the reference's at FF, and its path 110 ps of buffers for about 32 ps needed (run 040). |
| Thin hold margins | top +6.6 ps, bank +5.0 ps at FF | Hold repair pads to its own margin and no further. The top's final stage reads hold 3.6 ps worse than the sign-off. |
| Fragile top | the top's setup after the ECO fell to -231.8 ps on a bank whose views moved by a few ps (run 028); the reset bound moved a port register's clock leaf past the port skew limit (run 043) | The output paths of `u_rsp_net`'s port registers in the middle of the spine and the last net into `u_axi_ar.ar` in the fill region are long; how far the repairs close them depends on small changes. |
| Rings of wire | one trial of run 040 stopped in the final stage on two rings of wire on clock leaves | The fill stage routes such nets again; in that trial the router drew the rings again. The release's layouts have none. |
| Sampled design rule deck | 250 of the top's 1,248 windows, 42 of the bank's 207 | The sign-off's deck samples the windows of a die; `--seed` draws others. |

## Release 1.2.2

Release 1.2.2 is commit 4099475, built and signed off by run 041 with the
same commands (runs/041_release.rst). It took the clocks of the stages
before the tree from the routed trees, gave every register pin the
registers' planned arrival and each partition pin the top's share plus the
view's tree, and ran the hold repair before the setup repair at global
routing (runs/040_clock_plan.rst). Its top setup slack was +47.2 ps and its
hold buffers 1,049 (bank 907). The paths from its reset pins to the
handshake outputs were not timed: timed on a build of its sources, the one
from `rst_n` to `core3_rsp_valid` took 684.6 ps at SS against the 549 ps
that release 1.2.3 bounds it to (run 042).

## Release 1.2.1

Release 1.2.1 is commit cc4a99e, built and signed off by run 039 with the
same commands (runs/039_release.rst). It turned `u_fill0` to face west, so
that its read data no longer crossed the SRAM before the first repeater
(the fill bus fell from 34 to 4 of the top's 200 worst endpoints), had the
ECO repair slew to 90% of each limit instead of 80%, and had the fill stage
route again any net that the ECO closed in a ring of wire
(runs/038_fill_sram_west.rst). It missed the bound on the top's hold
buffers (1,090 against 932), which release 1.2 met.

## Release 1.2

Release 1.2 is commit 03b3262, built and signed off by run 037 with the same
commands (runs/037_release.rst). It changed the flow alone, aiming at the
two correlation targets, and reached neither.

What release 1.2 changed and found:

* **The estimate error, by cause.** `flow/setup/rc_error_split.py` splits
  each compared net's error after global routing into a length part and a
  per-um part (runs/025_crowding_fit.rst). The global route's lengths are
  right for 95% (bank) and 96% (top) of the nets; the capacitance per um is
  not, and it follows each net's coupling (correlation +0.84 and +0.82 with
  the extraction's coupling share).
* **Crowding factors.** The layout tool prices each um after global routing
  between a lone and a crowded wire, and every table before took its own
  factors (0.682 and 1.636) unseen. `make layer-rc-fit` now fits a lone and
  a crowded capacitance per layer. Fitted to run 024 and measured on run
  025, it brought `wire_cap` to 72.7% and 78.4%, not 90%: nets of equal
  crowding still spread by about 20%. With it the top's global route stage
  padded misses that no other stage saw, and the top's hold buffers rose to
  between 1,107 and 1,852 (runs 026 to 035), so it is not in use. The table
  in use is release 1.1's, its factors written out.
* **The flow's own extraction.** The routed stages, the ECO and the bank's
  timing views now use the layout tool's older extraction engine, which
  reads net capacitance 5.0% (bank) and 7.4% (top) above the sign-off's on
  the median, against 9.2% and 8.3%; the tool's forecast from the kit's
  rules came out further from the sign-off than the table (doc/flow.rst,
  Wire parasitics).
* **Hold buffers off the list.** The setup repair ends with a hold pass of
  its own that takes any buffer; that pass put the 30 `BUFx4` into release
  1.1's bank. Its cells are now moved onto the list's `BUFx2` after every
  setup repair, and `make hold-census` counts the hold buffers by cell.
* **The ECO after its hold repair.** The hold repair's reroute took a net of
  `u_axi_ar` the long way round in run 025 (setup -114.3 ps, unseen). The
  ECO now extracts again after it and repairs setup and limits where they
  miss.
* **Stage margins.** Margins derived by level from the stage gaps met the
  bank's tree and global route stages, but the top built on that bank ended
  at -231.8 ps (runs 027 and 028); both levels keep one set.
* **The fill bus.** It still led the top's pre-route gap at global routing
  (34 of the 200 worst endpoints, +76.5 ps on the mean); release 1.2 tried
  no layout change of it (release 1.2.1 did).

The design review's correlation review (doc/design_review.rst, K1 to K7)
lists each fault with its fix and run.

## Release 1.1

Release 1.1 is commit ebc602a, built and signed off by run 024 with the same
commands (runs/024_release.rst). It cut the hold buffers from 14,651 to 848
at the top and from 3,253 to 824 in the bank, derated the SRAMs' setup and
hold checks, and ordered the scan chains along the clock tree. It stays
buildable from its commit.

## Release 1.0

Release 1.0 is commit 8634a53, built and signed off by run 020 with the same
commands (runs/020_release.rst). It stays buildable from its commit.

## State

Closed: both levels are routed to GDS and signed off by `signoff` in modes
`func` and `shift` at the SS, TT and FF corners, with the release bars, from
one clean clone of the release commit, with the SRAMs' setup and hold checks
derated. The hold buffers are repaired at their causes, drawn from the kit's
list alone, and counted by class, stage and cell. The east end of the spine
is laid out from its data flow, both fill SRAMs facing west, and no plain
channel is wider than 12 um. The paths from the reset pins through the
synchronizers' asynchronous clear to the handshake outputs are bounded from
the pin and timed: `rst_n` in func by the constraints and the sign-off at SS
and FF, `presetn` and both pins in shift by the own check `reset_paths`.
`scan_en` is timed as data in `shift` at both levels and held low in `func`.
The layer RC table is fitted to the sign-off's extraction (`make
layer-rc-fit`, which can fit crowding factors), its crowding factors are
written out, and each stage reports its slack against its own margin, with
clock arrivals before the tree taken from the routed trees, on every
register, gate and partition pin (Specification, Stage margins). `make
handoff` builds every view for the chip from a clean checkout
(doc/integration.rst), and the flow is described as a hand-off in
doc/flow.rst.

Open: the two correlation targets above stand in `signoff/pending`, so
`make signoff` ends in error and the block is not signed off by the
project's own definition. The handshake outputs follow a reset pin in the
cycle in which it falls only when it falls within 38.3 ps (L2 outputs) or
68.0 ps (core outputs) of the clock edge; a reset driven like a core input
misses that promise by a cycle. The bank's hold buffers exceed release 1.2's
bound by one (907 against 906), the input ports keep hold buffers, the hold
margins at FF are the repair's own, and the top's closure is sensitive to
small changes of the bank's views and of its own constraints. The
sign-off's deck checks a sample of the windows of each level.

The RTL and the testbench are frozen at release 1.0; the testbench is
locked. It passes all 12 runs, reaches 100% of the lines at both levels and
100% and 99.6% of the branches at the bank and the top, and catches every
mutant of both draws at both levels but one of the bank's, which is proved
equivalent. CI runs these checks, the bank flow through global placement
with its layout check, the equivalence of the placed bank netlist with its
RTL, the early constraint checks and the own checks' broken cases, in
15.8 minutes on a clean clone of commit 38664e5, the release commit; the
commits after it change documents only. The protocol models
(`make model`, outside CI) were not run again for this release.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (CI): the sign-off's function checks at both levels, the bank through global placement with its layout check, the equivalence of that netlist, and the early constraint checks of both levels |
| `make bench` | the testbench runs in the simulator |
| `make model` | the protocol models (outside CI) |
| `make bank`, `make top-placed` | the bank, and both levels, through placement |
| `make signoff` | both levels to GDS, the sign-off of each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with a manifest |
| `make hold-census` | the hold buffers of both routed levels by class, interface, stage and cell, with their slack before repair |
| `make layer-rc-fit RC_SOURCE=RUN` | the layer RC table with crowding factors, fitted to the sign-off's extraction of both routed levels; `RC_FIT_WIRES=1` fits the values before global routing too |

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
