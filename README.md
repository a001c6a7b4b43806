# Matterhorn-ATTN

Matterhorn-ATTN is the softmax-and-value block of an attention engine, one of 64 in an inference
accelerator. It takes log2-domain attention scores for four query rows at one key per cycle, forms
base-two online softmax weights, accumulates the weighted INT8 value vectors of head dimension 64 and
returns the 4 x 64 results as BF16. It is an ASAP7 macro at 1.0 GHz: sixteen copies of one hardened
tile, `attn_tile`, under a top, `attn_top`, that holds eight value SRAMs, the score front end, the
fill link, the result collector, an activation pass-through bus and a register ring on its own clock.

![The routed top: SRAM pairs at the west, the 4 x 4 tile array, the result collector at the east](runs/015_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), what the neighbouring blocks must do is in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/](runs/).

## Status

The design is **not signed off**: `attn_tile` gives SIGNOFF PASS, and `attn_top` has no verdict yet,
because its whole sign-off run (run 016) ended before five of its checks reported (see Open). The RTL
is frozen at commit e77486f. Figures below come from the commits named in the table, up to 3eafbce;
each names the run that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +43.7 ps | sign-off, run 014, 37cc27f |
| tile hold at FF (and SS, TT) | >= 0 | +10.6 ps (+30.5, +19.4) | sign-off, run 014, 37cc27f |
| accumulator loop, tile, SS / FF | >= 0, no exception | +44.6 / +474.8 ps | sign-off, run 014, 37cc27f |
| accumulator loop, every tile instance, flat, SS / FF | >= 0 | +30.8 / +466.9 ps | run 017, 5255984 |
| top setup at SS / hold at FF, sign-off timing | >= 0 | +33.5 / +15.0 ps | run 016, cc22327 |
| result latency with `res_ready` high | <= 48 cycles | 38 cycles | sign-off bench, run 014 |
| sustained throughput, two-cycle fabric | >= 980 keys per 1000 cycles | 992 | sign-off bench, run 014 |
| tile outline, start utilization | near square, 58% | 69.39 um square, 57.9% | runs 012, 014 |
| die outline, tile channels | 1.2 : 1, <= 12 um | 422.172 x 351.810 um (1.200), 11.988 / 11.88 um | run 009 |
| routing layers | tile M1 to M5; top M1 to M7, power M8, M9 | as limited, sign-off routing passes at the tile | runs 014, 015 |
| SLVT share | <= 28% of cells per level | tile 4.8%, top 2.2% (placed) | runs 013, 009 |
| static IR drop | tile <= 1.0%, top <= 2.0% | tile 0.12%; top 0.96% VDD, 1.04% VSS | runs 014, 016 |
| tile power | | 8.30 mW on the workload | sign-off, run 014 |
| coverage, tile | 90% lines and branches | 100% / 100% | sign-off, run 014 |
| mutants, tile | 85% all, 70% control | 96.7% / 100% | sign-off, run 014 |
| coverage and mutants, top | as the tile | 100% lines; 100% / 95% mutants | sign-off, run 016 |
| tile size | 26,000 cells planned | 17,241 synthesized, 18,475 placed | runs 012, 013 |
| top size | 14,000 cells planned | 13,079 synthesized, 45,408 placed | runs 008, 015 |
| all placed cells | about 430,000 planned | 341,008 (16 x 18,475 + 45,408) | runs 013, 015 |

ACC_WIDTH is 36, the width whose tile comes nearest the planned cell count (run 005). No width in
28 to 36 reaches 26,000 cells, so the block is smaller than planned; nothing was added to reach a size.
The top's placed count includes about 16,400 buffers on the long value, result, fill and activation
nets and the hold buffers.

### Closed

- Specification, interface, integration notes and the review table of both reviews of the plan.
- Bit-exact reference model with its error against exact division, and generated tables and vectors.
- RTL of both levels at full size; the self-checking testbench passes its eleven runs in sign-off.
- Flow of both levels from synthesis to GDS and hand-off views, with a database after every stage.
- `attn_tile` signs off: SIGNOFF PASS on the whole run (run 014).
- The project's own checks: scan shift through every chain, a four-state reset simulation, flat timing
  with the loop slack of every tile instance, utilization, SLVT share, clocks, latency, outlines and
  the IR split, each seen to fail on a bad input (`make test-checks`).

### Open

- `attn_top`: its whole sign-off run (run 016) passed every check that reported except equiv and rtl,
  which failed on the 32 stitched tile scan inputs and pass in runs of their own since b9d76a8. Its
  routing, macros, levels, goals and record checks had not reported. Both items stand in
  signoff/pending.
- The project's own checks on the routed levels (run 017): eight of ten pass. Flat timing meets every
  mode and corner (+1.1 ps setup at SS, +11.0 ps hold at FF), and the loop slack is +30.8 ps at SS and
  +466.9 ps at FF in all sixteen tile instances. Two checks fail. Clock skew across the hierarchy is
  72.6 ps against a proposed 50 ps, and the IR check has no top report to read.
- One control mutant of the top survives (`u_tile_r2_c2.rst_n_q` into `last_valid`); it is judged
  unobservable at the ports by reasoning and simulation, not by proof (run 016). The tile's survivor
  (the normalizer's reset) has a test that catches it, which the sign-off mutant stage has not rerun.
- The SRAMs have no layout in the kit, so they are empty cells in the merged GDS and black boxes to
  drc and lvs.
- The locked planned sizes (52,000 cells for the tile, 28,000 for the top) are twice the statement of
  work's 26,000 and 14,000; this is listed in signoff/pending.
- CI takes longer than the 20 minutes it aims at, because the mutant runs of both levels take most of it.

## Building and testing

The test command is

    make ci

which runs the reference model's self-test, the tile flow through detailed placement with its
floorplan, scan and constraint checks, the equivalence check of the placed tile against the RTL,
the early sign-off of both levels, the top through detailed placement, and the function sign-off
(lock, design, bench and mutants) of both levels. It ends with a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS and hand-off views, runs the whole
sign-off of each level and then the project's own checks (`make checks`). `make views` builds the
hand-off views alone: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC.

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
