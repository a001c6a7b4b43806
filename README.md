# Matterhorn-ATTN

Matterhorn-ATTN is the softmax-and-value block of an attention engine, one of 64 in an inference
accelerator. It takes log2-domain attention scores for four query rows at one key per cycle, forms
base-two online softmax weights, accumulates the weighted INT8 value vectors of head dimension 64 and
returns the 4 x 64 results as BF16. It is an ASAP7 macro: sixteen copies of one hardened tile,
`attn_tile`, under a top, `attn_top`, that holds eight value SRAMs, the score front end, the fill link,
the result collector, an activation pass-through bus and a register ring on its own clock. Release 1.3
is the 1.05 GHz speed grade (a 952 ps clock period) of release 1.2's block, with the same function,
register interface, ports, pins and outlines; release 1.2 stays the 1.0 GHz grade.

![The routed top of release 1.3 (run 042): SRAM pairs at the west, the 4 x 4 tile array, the result collector at the east](runs/042_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), what the neighbouring blocks must do is in
[doc/integration.rst](doc/integration.rst), and the reviews are in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/](runs/).

## Status

Release 1.3 is signed off at 952 ps by run 042, a `make signoff --record` of commit 9e0ff2f in a clean
clone with an empty build folder: SIGNOFF PASS at both levels, and every one of the project's own checks
and view checks passes in the same run. The top flow trims the late branches of its register tree on the
routed layout, which holds the clock skew across the hierarchy at 39.7 ps against 50 ps. The release runs
of both levels pass in run 043, a `make signoff SIGNOFF_ARGS=--release` of commit d8d4d42 in a clean clone,
with the same layouts and figures and every own check passing again. The figures below come from run 042
unless a run is named.

| target | limit | release 1.2 at 1.0 GHz (035) | release 1.3 at 952 ps (042) |
|---|---|---|---|
| sign-off | SIGNOFF PASS and every own check | tile PASS, top PASS | tile PASS, top PASS, every own check passes; release runs pass (043) |
| tile setup at SS / hold at FF | >= 0 | +41.8 / +10.6 ps | +36.5 / +9.9 ps |
| top setup at SS / hold at FF | >= 0 | +35.5 / +12.9 ps | +47.6 / +20.1 ps |
| flat setup at SS / hold at FF, both modes | >= 0 | +27.2 / +9.6 ps | +25.3 / +9.9 ps |
| accumulator loop of all 16 tiles, flat, setup SS / hold FF | >= 0, no exception | lanes +32.0 / +26.1 ps | lanes +37.2 / +27.5 ps, row sum +50.1 / +32.4 ps |
| flat clk skew at SS, own check | <= 50 ps | 37.6 ps | 39.7 ps (53.9 ps in run 041, before the trim) |
| top port skew, sign-off clocks | port registers within 30 ps of their mean | 35.9 ps, passes | 33.3 ps, passes |
| top register insertion at SS (FF) | | 409.9 (217.1) ps | 442.0 (238.3) ps |
| tile start utilization | 58 +- 1% | 57.97% | 58.17% |
| SLVT share, tile / top | <= 28% | 4.75% / 0.13% | 5.98% / 2.30% |
| placed top cells | | 33,637 | 46,466, with the crosstalk cures |
| result latency | <= 48 cycles | 38 cycles | 38 cycles |
| sustained throughput, two-cycle fabric | >= 980 keys per 1000 cycles | 992 | 991 |
| power on the workload at TT | recorded | tile 8.280 mW, top 216.66 mW (own 21.366) | tile 8.713 mW, top 230.42 mW (own 27.141) |
| energy | recorded | 216.7 pJ per cycle | 219.4 pJ per cycle, 231.8 pJ per accepted key |
| static IR drop | tile <= 1.0%, top <= 2.0% | 1.151% together | tile 0.121%, top 1.096%, 1.217% together |
| coverage, mutants (tile; top) | 90%; 85% all, 70% control | 100%; passed | 100%; 96.7% / 100%; 100% / 95% |
| pins, abstracts and written constraints | equal to release 1.2's | equal to release 1.1's | equal at the new period (`make check-views-same`, run 043's views) |

### Open

- The scan enable reaches some activation-bus flops through 70 repair buffers in series. Shift timing
  passes at 10 ns, but the repair steps stack buffers on that net.
- The crosstalk cures cost the top 19,072 repair buffers and 15.780 mW (run 041), most of the 5.769 mW rise of its
  own power over release 1.2.
- The top's design file holds the most runs a bench may have, so the top runs `fill_after_reset` as an
  extra bench, which its bench and gate-level checks do not include. The tile's sign-off runs it as its
  twelfth run on the same RTL.
- A mutant survives each level's draw, and neither can be caught within the interface: the tile's
  survivor 19 (26 of 30 are needed and 29 are caught), the normalizer's `select_valid` without its reset,
  and the top's control survivor 95 (14 of 20 are needed and 19 are caught), tile r2 c2's `last_valid`
  without its reset. `make mutant-proofs` on commit d8d4d42 proved each equal to the design under resets
  of 8 cycles, the specified minimum, and found a counterexample for each under a 1-cycle reset, with
  scan held off.
- From release 1.1: the SRAMs are empty cells with a typical-only timing model (every figure through
  them is an estimate), a bit-2 clear whose req[2] rises in the third cycle after the one in which
  `rst_n` rises (cycle 1) depends on how its synchronizer resolves, so the bench's expectation there
  holds in simulation only, and the mutant proofs hold scan off.

### Closed in release 1.3

- The limits with `clk` at 0.952 ns, copied from the lock; `signoff lock` passes.
- The constraints, design files and the view check's clocks at 952 ps, with the resets' and crossings'
  one-period bounds; the documents' period-derived figures.
- The router's crosstalk cures at the top, with setup repaired again after the scan-enable repair that
  they also act in (run 039).
- The SRAMs' own clock branch from the trunk, which retires the hookup, feed levels and routed trim, and
  delay stages at the register tree's root (run 039).
- The tile's pins placed from release 1.2's abstract, and a buffer at each of the tile's scan outputs.
- `make check-views-same OTHER_PERIOD_PS=1000=952` compares the views with release 1.2's at the new
  period.
- A fill beat in cycle 0 after a compute reset starts a dropped load, and the bench's
  `fill_after_reset` run checks it (run 041).
- The bench's workload no longer follows the ratio of the clocks, and its `reset_seen` read waits out
  the synchronizers; power, drop, coverage and mutants are measured at 952 ps (run 041).
- The latency check fails on an aborted or missing bench log, the four-state reset check runs at the
  design's period, flat timing times the row sum's loop, and the scan check's SE trace has no depth
  limit.
- The top's late clock branches are trimmed on the routed layout, and the skew across the hierarchy is
  39.7 ps (run 042); one `make signoff` from a clean clone passes with every own check (run 042).
- The release runs of both levels, from a clean clone (run 043).
- `make check-views-same OTHER_PERIOD_PS=1000=952` passes with run 043's views against release 1.2's,
  rebuilt with `make views` from dbee7e0 in a clean clone: both abstracts (173 and 1,926 pins) and the
  written constraints of both modes are equal.

## Release 1.2

Release 1.2 is release 1.1's block, rebuilt from RTL at both levels with less power, at 1.0 GHz. It is
signed off on its release commit, dbee7e0: the release runs passed (`attn_tile` 28 checks, `attn_top`
30, run 036), and one `make signoff` from a clean checkout of that commit repeats run 035's layouts and
figures (run 037). The tile's power target stayed open at 8.280 mW against 7.452 mW. To rebuild release
1.2, clone the repository with no lock folder beside it, check out dbee7e0, link or create build/, and
run `make signoff` (about 2 h 20 min to 2 h 50 min on 15 cores); its signoff/ holds its own copies of
the 1.0 GHz limits.

| figure | release 1.2 (035, 037) |
|---|---|
| tile setup at SS / hold at FF, sign-off | +41.8 / +10.6 ps |
| top setup at SS / hold at FF, sign-off | +35.5 / +12.9 ps |
| flat setup / hold, loop setup / hold | +27.2 / +9.6 ps, +32.0 / +26.1 ps |
| skew across the hierarchy | 37.6 ps |
| power on the workload at TT | tile 8.280 mW, top 216.657 mW (own logic and clock 21.366 mW) |
| static drop, both levels | 1.151% |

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
