# Matterhorn-ATTN

Matterhorn-ATTN is the softmax-and-value block of an attention engine, one of 64 in an inference
accelerator. It takes log2-domain attention scores for four query rows at one key per cycle, forms
base-two online softmax weights, accumulates the weighted INT8 value vectors of head dimension 64 and
returns the 4 x 64 results as BF16. It is an ASAP7 macro at 1.0 GHz: sixteen copies of one hardened
tile, `attn_tile`, under a top, `attn_top`, that holds eight value SRAMs, the score front end, the
fill link, the result collector, an activation pass-through bus and a register ring on its own clock.

![The routed top: SRAM pairs at the west, the 4 x 4 tile array, the result collector at the east](runs/020_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), what the neighbouring blocks must do is in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/](runs/).

## Status

Both levels give SIGNOFF PASS: `attn_tile` on its whole run (run 014), and `attn_top` on its whole
run in both modes at SS, TT and FF (run 021), with the tree evened out in the ECO stage. The design is
still **not signed off as a whole**, because one target of the project's own checks is missed: the
clock skew across the hierarchy is 61.2 ps against the 50 ps that the specification proposes (run 020).
The RTL is frozen at commit e77486f. Figures come from the commits named in the table, up to 247fd71,
and each names the run that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +43.7 ps | sign-off, run 014, 37cc27f |
| tile hold at FF (and SS, TT) | >= 0 | +10.6 ps (+30.5, +19.4) | sign-off, run 014, 37cc27f |
| accumulator loop, tile, SS / FF | >= 0, no exception | +44.6 / +474.8 ps | sign-off, run 014, 37cc27f |
| accumulator loop, every tile instance, flat, SS / FF | >= 0 | +30.8 / +466.9 ps | run 020, 247fd71 |
| top setup at SS / hold at FF, sign-off timing | >= 0 | +25.4 / +16.9 ps | sign-off, run 021, 247fd71 |
| flat setup at SS / hold at FF, both modes | >= 0 | +19.8 / +11.0 ps | run 020, 247fd71 |
| clock skew across the hierarchy, SS | <= 50 ps (proposed) | 61.2 ps, missed | run 020, 247fd71 |
| result latency with `res_ready` high | <= 48 cycles | 38 cycles | sign-off bench, run 021 |
| sustained throughput, two-cycle fabric | >= 980 keys per 1000 cycles | 992 | sign-off bench, run 021 |
| tile outline, start utilization | near square, 58% | 69.39 um square, 57.97% | runs 012, 020 |
| die outline, tile channels | 1.2 : 1, <= 12 um | 422.172 x 351.810 um (1.200), 11.97 to 11.99 um | runs 009, 020 |
| routing layers | tile M1 to M5; top M1 to M7, power M8, M9 | as limited; sign-off routing passes at both levels | runs 014, 021 |
| SLVT share | <= 28% of cells per level | tile 4.75%, top 4.05% | run 020 |
| static IR drop | tile <= 1.0%, top <= 2.0% | tile 0.12%; top 1.04% (1.16% together) | runs 014, 021 |
| power on the workload | | tile 8.30 mW; top 221.0 mW (estimate on the SRAMs' typical view) | runs 014, 021 |
| coverage, tile | 90% lines and branches | 100% / 100% | run 018, adfecd6 |
| mutants, tile | 85% all, 70% control | 96.7% / 100% | run 018, adfecd6 |
| coverage and mutants, top | as the tile | 100% / 100%; 100% / 95% mutants | run 021 |
| tile size | 26,000 cells planned | 17,241 synthesized, 18,475 placed | runs 012, 013 |
| top size | 14,000 cells planned | 13,080 synthesized, 48,255 placed | run 021 |
| all placed cells | about 430,000 planned | 343,855 (16 x 18,475 + 48,255) | runs 013, 021 |

ACC_WIDTH is 36, the width whose tile comes nearest the planned cell count (run 005). No width in
28 to 36 reaches 26,000 cells, so the block is smaller than planned; nothing was added to reach a size.
The top's placed count includes about 16,400 buffers on the long value, result, fill and activation
nets and the hold buffers.

### Closed

- Specification, interface, integration notes and the review table of both reviews of the plan.
- Bit-exact reference model with its error against exact division, and generated tables and vectors.
- RTL of both levels at full size; the self-checking testbench passes its eleven runs in sign-off.
- Flow of both levels from synthesis to GDS and hand-off views, with a database after every stage.
- `attn_tile` signs off: SIGNOFF PASS on the whole run (run 014); its function checks pass again on
  the current bench (run 018).
- `attn_top` signs off: SIGNOFF PASS on the whole run, in both modes at SS, TT and FF (run 021).
- The project's own checks: scan shift through every chain, a four-state reset simulation, flat timing
  with the loop slack of every tile instance, utilization, SLVT share, clocks, latency, outlines and
  the IR split, each seen to fail on a bad input (`make test-checks`).
- CI passes with the function sign-off of both levels, coverage and mutants included, in 1,112 s
  (commit d3fc298).
- The two surviving mutants, the top's `last_valid` and the normalizer's `select_valid` without reset,
  are proved equivalent to the design under resets of 8 cycles or more from any start state, with scan
  off (`make mutant-proofs`, run 022).

### Open

- Clock skew across the hierarchy: 61.2 ps against the proposed 50 ps (run 020), after three attempts
  on the top's tree. The builder keeps most of its limit back for routing, and evening out the routed
  tree took 11 ps off. The top's own registers still span about 54 ps and the tiles' clock pins 42 ps,
  and the SRAMs' clock pins stand about 25 ps after the registers around them. Flat timing meets both
  modes at both corners with it. Listed in signoff/pending.
- The SRAMs have no layout in the kit, so they are empty cells in the merged GDS and black boxes to
  drc and lvs.
- The locked planned sizes (52,000 cells for the tile, 28,000 for the top) are twice the statement of
  work's 26,000 and 14,000; this is listed in signoff/pending.

## Building and testing

The test command is

    make ci

which runs the reference model's self-test, the tile flow with its floorplan, scan and constraint
checks, the equivalence check of the placed tile against the RTL, the tile's hand-off views, the early
sign-off of both levels, the top through detailed placement with its floorplan check, and the function
sign-off (lock, design, bench, coverage and mutants) of both levels. It ends with a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS and hand-off views, runs the whole
sign-off of each level and then the project's own checks (`make checks`). `make views` builds the
hand-off views alone: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC. `make check-views`
reads them as an integrator does and compares the models with the routed levels, and
`make test-check-views` sees each of its checks fail on a broken copy.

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
