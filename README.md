# Matterhorn-ATTN

Matterhorn-ATTN is the softmax-and-value block of an attention engine, one of 64 in an inference
accelerator. It takes log2-domain attention scores for four query rows at one key per cycle, forms
base-two online softmax weights, accumulates the weighted INT8 value vectors of head dimension 64 and
returns the 4 x 64 results as BF16. It is an ASAP7 macro at 1.0 GHz: sixteen copies of one hardened
tile, `attn_tile`, under a top, `attn_top`, that holds eight value SRAMs, the score front end, the
fill link, the result collector, an activation pass-through bus and a register ring on its own clock.
Release 1.2 is release 1.1's block, with its register interface, rebuilt from RTL at both levels with
less power.

![The routed top of release 1.2 (run 035): SRAM pairs at the west, the 4 x 4 tile array, the result collector at the east](runs/035_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), what the neighbouring blocks must do is in
[doc/integration.rst](doc/integration.rst), and the reviews are in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/](runs/).

## Status

Release 1.2 is signed off at both levels on its release commit, dbee7e0. One `make signoff` from a
clean checkout of that commit gives SIGNOFF PASS for `attn_tile` (26 passed) and `attn_top` (28
passed), passes every own check and view check, and leaves the tile's power target open (run 037, the
same layouts and figures as run 035 on commit 5dceb63). The release runs of both levels passed on that
commit (run 036): `attn_tile` 28 passed and `attn_top` 30 passed, lock and record included. The top
meets its power target; the tile misses its target after three trials, and the miss stays open in
signoff/pending. Releases 1.1 (commit 103333c) and 1.0 (commit 442f916) stay signed off. The figures
below come from runs 031, 035, 036 and 037. To rebuild release 1.2, check out commit dbee7e0, link or
create build/, and run `make signoff`, which rebuilds both levels, their views and every check in about
2 h 20 min to 2 h 50 min on 15 cores (runs 037 and 035).

| target | limit | baseline (031) | release 1.2 (035, 037) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | tile PASS; top FAIL (SRAM clock slew, port skew) | tile PASS, top PASS; release runs PASS (036) |
| tile power, workload at TT | <= 0.9 x baseline (7.452 mW) | 8.280 mW | 8.280 mW, missed (pending) |
| top's own logic and clock power, workload at TT | <= 0.9 x baseline (23.567 mW) | 26.185 mW | 21.366 mW, met at 0.816 |
| tile setup at SS / hold at FF | >= 0 | +43.7 / +10.6 ps | +41.8 / +10.6 ps |
| top setup at SS / hold at FF | >= 0 | +42.9 / +19.0 ps | +35.5 / +12.9 ps |
| flat setup at SS / hold at FF, accumulator loop of all 16 tiles | >= 0 | | +27.2 / +9.6 ps; loop +32.0 / +26.1 ps |
| flat clk skew at SS, own check | <= 50 ps | 105.6 ps | 37.6 ps |
| tile clock insertion at SS | unchanged (164.3 ps) | 164.3 ps | 164.4 ps |
| static drop, both levels | <= 2.0% | | 1.151% (top 1.036%) |
| pins, abstracts and written constraints | equal to release 1.1's | 876 top pins moved (034) | equal (`make check-views-same`) |
| tile core | 249 rows of 1,245 sites | held | held |

### Open

- The tile's power target: three trials reached at best 8.154 mW (0.985), which moved the tile's clock
  insertion by 16 ps; it stands in signoff/pending under `power` with what limits it (run 032).
- The top's register insertion at SS is 18.9 ps earlier than release 1.1's (integration notes, section
  Clocks and resets), which the chip's clock tree must follow.
- From release 1.1: the SRAMs are empty cells with a typical-only timing model (every figure through
  them, power included, is an estimate), a clear of STATUS[4] in the fourth cycle after a compute reset
  depends on how its synchronizer resolves, so the bench's expectation there holds in simulation only,
  and the mutant proofs hold scan off.

### Closed

- Release 1.1's change folded into the sources: tb/ equals the locked bench, `signoff lock` passes, and
  the functional ECO flow has left main (release 1.1's record and commit 103333c keep it).
- The baseline at both levels with its power breakdown by class, role, unit, drive strength and
  threshold voltage, beside release 1.1's (run 031, `flow/power_report.py`).
- Four power trials and the candidate, each judged by the sign-off's power check on its routed layout
  (run 032), and the own power check, seen to fail on a figure over its bound (`make test-checks`).
- The top's closure (run 034): every switching port keeps a buffer and the scan-enable tree is repaired
  after power recovery (electrical 13 of 13), the pins are placed from release 1.1's abstract, and the
  SRAM clocks are trimmed on the routed tree (flat skew 37.6 ps).
- One `make signoff` from a clean checkout (run 035), with the record of both levels; the release runs
  of both levels on commit dbee7e0 (run 036) and one `make signoff` from a clean checkout of that commit
  (run 037).
- `make top-views` builds the tile's TT and FF models that the top's views need.
- The specification's power and release 1.2 sections, the integration notes for release 1.2 and the
  review table's rows P1 to P16.
- Release 1.1's stale comment in the top's constraints.

## Release 1.1

Release 1.1 makes every compute reset visible on the register ring. STATUS[2] shows the compute reset
only through a `ring_clk` synchronizer, so a reset of the specified 8 cycles can fall between two ring
edges and go unseen while it loses the rows and loads in flight. Release 1.1 adds:

| item | release 1.1 |
|---|---|
| STATUS[4] COMPUTE_RESET_SEEN | sticky, set by every compute reset and for 4 cycles after it, through its own synchronizer; STATUS reads 0x0010 after power-up |
| CLEAR bit 2 | clears it through a third four-phase handshake; a bit-2 write while that handshake is busy is ignored |
| REVISION at 0x4 | reads 0x0001 (0 in release 1.0) |
| joint reset | every joint reset follows the power-up order, `ring_rst_n` low for 4 ring cycles when `rst_n` is released |

The host reads REVISION, checks STATUS[4] after every reset, clears it with CLEAR bit 2 and confirms by
reading 0 (interface, section Host procedure). Ports, pins, outline, the tile and the budgets are
unchanged.

It was built as an ECO. At commit 103333c, `eco/rtl.patch` and `eco/tb.patch` are applied to a copy of
the sources, the patched top is synthesized, and the cones of the 2 changed and 12 new endpoints are
patched into release 1.0's final routed top (specification, section ECO flow). `make eco` builds the ECO
layout and its views there, and `signoff/attn_top_eco.toml` signs it off with the top's limits, a
`[frozen]` table and goals on the size of the change. Later commits hold the change in rtl/ and tb/ and
no longer carry the ECO flow.

| figure | release 1.0 (025) | release 1.1 (029) |
|---|---|---|
| top setup at SS / hold at FF | +47.4 / +16.6 ps | +49.3 / +16.6 ps |
| flat setup / hold, loop setup / hold | +30.8 / +11.0, +30.8 / +26.6 ps | +30.8 / +11.0, +30.8 / +26.6 ps |
| skew across the hierarchy, port skew | 48.5 ps, 25.4 ps | 48.5 ps, 25.4 ps |
| static drop VDD / VSS, power | 0.962% / 1.042%, 219.9 mW | 0.962% / 1.042%, 219.9 mW |
| synthesized top cells, placed top cells | 13,080, 45,635 | 13,094, 45,689 |
| scan flops, chain on `ring_clk` | 52,668, 58 | 52,680, 63 |

    SIGNOFF PASS attn_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record   (run 029, --record)
    SIGNOFF PASS attn_top_eco: 31 passed; not applicable: antenna, rebuilt, faults           (103333c, --release)

Release 1.1 is commit 103333c, on which its release run passed. To rebuild it, check out that commit,
link or create build/, and run `make signoff`, which rebuilds release 1.0's levels, the ECO and every
check of both releases in about 4 h 15 min on 15 cores (run 030).

## Release 1.0

Release 1.0 is commit 442f916, on which its release runs passed; its figures come from the clean run
of commit a273e0f (run 025), which 442f916 extends only by that run's record. The repository has no
tags.

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS attn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

| target | limit | measured | run |
|---|---|---|---|
| tile setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +43.7 ps | 025 |
| tile hold at FF (SS, TT) | >= 0 | +10.6 ps (+30.5, +19.4) | 025 |
| top setup at SS / hold at FF, sign-off timing | >= 0 | +47.4 / +16.6 ps | 025 |
| flat setup at SS / hold at FF, both modes | >= 0 | +30.8 / +11.0 ps | 025 |
| accumulator loop, every tile instance, flat, SS / FF | >= 0, no exception | +30.8 / +26.6 ps (setup SS / hold FF) | 025 |
| clock skew across the hierarchy, SS | <= 50 ps (proposed) | 48.5 ps | 025 |
| port skew at port registers, top, SS | <= 50 ps | 25.4 ps | 025 |
| result latency with `res_ready` high | <= 48 cycles | 38 cycles | 025 |
| sustained throughput, two-cycle fabric | >= 980 keys per 1000 cycles | 992 | 025 |
| tile outline, start utilization | near square, 58% | 69.39 um square, 57.97% | 025 |
| die outline, tile channels | 1.2 : 1, <= 12 um | 422.172 x 351.810 um (1.200), 11.97 to 11.99 um | 025 |
| routing layers | tile M1 to M5; top M1 to M7, power M8, M9 | as limited; sign-off routing passes at both levels | 025 |
| SLVT share | <= 28% of cells per level | tile 4.75%, top 4.39% | 025 |
| static IR drop | tile <= 1.0%, top <= 2.0% | tile 0.12%; top 1.04% (1.16% together) | 025 |
| power on the workload, TT | | tile 8.30 mW; top 219.9 mW (estimate on the SRAMs' typical view) | 025 |
| coverage, tile / top | 90% lines and branches | 100% / 100% at both levels | 025 |
| mutants, tile / top | 85% all, 70% control | 96.7% / 100%; 100% / 95%; both survivors proved equivalent | 025, 022 |
| tile size | 17,241 cells synthesized (corrected plan) | 17,241 synthesized, 18,475 placed | 012, 013 |
| top size | 13,080 cells synthesized (corrected plan) | 13,080 synthesized, 45,635 placed | 025 |
| all placed cells | about 344,000 (corrected plan) | 341,259 in the flat netlists | 025 |

The statement of work's 26,000, 14,000 and 430,000 cells were estimates. ACC_WIDTH is 36, the width
nearest them (run 005), and the planned size is corrected to what that width builds; nothing was padded
or cut. The specification's size section gives the tile's cells by unit and why the estimate was high.
The top's placed count includes about 16,000 buffers on the long value, result, fill and activation
nets and the ECO stage's hold buffers.

To rebuild release 1.0, check out commit 442f916, link or create build/, and run `make signoff`, which
rebuilds both levels, their views and every check in about three hours on 15 cores.

## Building and testing

The test command is

    make ci

which runs the reference model's self-test, the tile flow with its floorplan, scan and constraint
checks, the equivalence check of the placed tile against the RTL, the tile's hand-off views, the early
sign-off of both levels, the top through detailed placement with its floorplan check, and the function
sign-off (lock, design, bench, coverage and mutants) of the tile and the top. The steps run
in lanes side by side, each on cores of its own, and the run ends with a table of every step's time and
a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS and hand-off views, runs the whole
sign-off of each level, and then the project's own checks and view checks (`make checks`,
`make check-views`). `make signoff SIGNOFF_ARGS=--record`
also writes runs/signoff.csv, against which a release run (`signoff run signoff/NAME.toml --release`)
compares its figures. `make mutant-proofs` runs the sequential proofs of the two mutants that the
bench does not catch. `make views` builds the hand-off views alone: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC. The view checks read them as an integrator does and
compare the models with the routed levels, and `make test-check-views` sees each of them fail on a
broken copy. `make check-views-same OTHER_TILE_VIEWS=DIR OTHER_TOP_VIEWS=DIR` compares both levels'
abstracts and written constraints with another release's views, built from its own commit.

build/ holds every result. It may be a link to a cache folder; make rebuilds it from committed files,
and redoes a stage only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and four tools for
synthesis, place and route, simulation and equivalence, which [tools/README.rst](tools/README.rst)
names with their versions and the steps they run. OpenROAD draws the pictures, KLayout merges the GDS,
Verilator runs the bench in sign-off, and Python 3 runs the model and the checks. The ASAP7 kit and
its platform files are read where they are installed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/, designs/ | the self-checking testbench and the design descriptions of both levels |
| model/ | bit-exact reference model, table and vector generators, error measurement |
| constraints/ | SDC of each level by mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO and view scripts of each level |
| checks/ | the project's own sign-off scripts |
| signoff/ | sign-off configurations, locked limits and open items |
| tools/ | tool-specific make include, synthesis script, hooks and log excerpts |
| tests/cases/ | vectors and bad inputs that the checks must fail on |
| runs/ | table of runs, records and pictures |
| doc/ | specification, interface, integration notes, design review |
