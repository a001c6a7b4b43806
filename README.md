# Matterhorn-ATTN

Matterhorn-ATTN is the softmax-and-value block of an attention engine, one of 64 in an inference
accelerator. It takes log2-domain attention scores for four query rows at one key per cycle, forms
base-two online softmax weights, accumulates the weighted INT8 value vectors of head dimension 64 and
returns the 4 x 64 results as BF16. It is an ASAP7 macro at 1.0 GHz: sixteen copies of one hardened
tile, `attn_tile`, under a top, `attn_top`, that holds eight value SRAMs, the score front end, the
fill link, the result collector, an activation pass-through bus and a register ring on its own clock.

![The routed top: SRAM pairs at the west, the 4 x 4 tile array, the result collector at the east](runs/025_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), what the neighbouring blocks must do is in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/](runs/).

## Status

The design is **signed off**. One `make signoff` from a clean checkout of commit a273e0f (run 025)
rebuilt both levels to GDS and hand-off views and gave SIGNOFF PASS at both levels, in both modes at
SS, TT and FF, and every one of the project's own checks passed. `signoff run --release` then gave
SIGNOFF PASS at both levels on commit 442f916, which adds that run's record (run 025). The RTL is frozen at commit e77486f. Every figure below comes from run 025 on commit
a273e0f unless the table names another run.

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

### Closed

- Specification, interface, integration notes and the review table of both reviews of the plan.
- Bit-exact reference model with its error against exact division, and generated tables and vectors.
- RTL of both levels at full size; the self-checking testbench passes its eleven runs in sign-off.
- Flow of both levels from synthesis to GDS and hand-off views, with a database after every stage.
- The top's clock distribution: an H-tree of placed buffers drives the sixteen tile clock pins within
  4 ps, and the register tree is fed from its trunk at the tiles' register arrival (runs 023, 025).
- Both levels sign off on one clean run (run 025), and the project's own checks all pass on it: scan
  shift through every chain, a four-state reset simulation, flat timing with the loop table of every
  tile instance and the timing exceptions, utilization, SLVT share, clocks, latency, outlines and the
  IR split, each seen to fail on a bad input (`make test-checks`).
- Hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes),
  checked as an integrator reads them (`make check-views`, runs 024, 025).
- The two surviving mutants, the top's `last_valid` and the normalizer's `select_valid` without reset,
  are proved equivalent to the design under resets of 8 cycles or more from any start state, with scan
  off (`make mutant-proofs`, run 022).
- CI passes with the function sign-off of both levels, coverage and mutants included (1,503 s at its
  last landing).

### Open

- The SRAMs have no layout in the kit, so they are empty cells in the merged GDS and black boxes to
  drc and lvs. Their timing is a typical-only model with a 10% derate, so every figure through them is
  an estimate.
- The skew across the hierarchy (48.5 ps) stands 1.5 ps inside the proposed limit. What remains is the
  spread of the top's register tree, which the builder builds.
- The mutant proofs hold scan off, and rest on the miter of `tools/mutant_proofs`, whose data registers
  are held once in the mutant's copy; no second tool checks that miter.
- CI took 1,503 s at its last landing, over the 20-minute aim.

## Release 1.0

Tag `v1.0`. The figures come from the clean run of commit a273e0f (run 025), and the release runs
passed on commit 442f916, which adds only its record:

    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS attn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What is closed and open is listed above. To rebuild, check out the tag, link or create build/, and run
`make signoff`, which rebuilds both levels, their views and every check in about three hours on 15
cores. `make views` alone writes the hand-off views once the layouts stand.

## Building and testing

The test command is

    make ci

which runs the reference model's self-test, the tile flow with its floorplan, scan and constraint
checks, the equivalence check of the placed tile against the RTL, the tile's hand-off views, the early
sign-off of both levels, the top through detailed placement with its floorplan check, and the function
sign-off (lock, design, bench, coverage and mutants) of both levels. It ends with a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS and hand-off views, runs the whole
sign-off of each level and then the project's own checks (`make checks`) and those of the views.
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv, against which a release run
(`signoff run signoff/NAME.toml --release`) compares its figures. `make mutant-proofs` runs the
sequential proofs of the two mutants that the bench does not catch. `make views` builds the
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
