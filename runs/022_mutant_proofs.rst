022 Sequential proofs of the two surviving mutants
==================================================

Two mutants survived the function sign-off. Run 018 judged both equivalent under the specification's
minimum reset of 8 cycles by reasoning alone. This run proves them with ``make mutant-proofs``, which
applies each mutant as a patch to a copy of the RTL under ``build/mutant_proofs``. The first attempt, on
commit 10f4eff, proved mutant 19 and left mutant 95 undecided. The second, on commit 1f61c28, keeps the
tile's data registers once in the top's miter and proves mutant 95 as well.

===========================  =========  =========================================================
case                         level      change
===========================  =========  =========================================================
``normalizer_select_valid``  attn_tile  mutant 19, ``u_normalizer.select_valid`` loses its reset
``tile_last_valid``          attn_top   mutant 95, ``u_tile_r2_c2.last_valid`` loses its reset
``snapshot_early_load``      attn_top   the snapshot bank loads on ``last_valid[8]`` (not a mutant)
===========================  =========  =========================================================

The early load is a known difference that reaches the outputs only through the data registers. It is
kept as a case that must fail, so that the top's miter is seen to report such a difference.

Method
------

Each case builds one miter of the design and the mutant. Every register without a start value takes the
same free value in both copies in the first cycle, so the check starts from an arbitrary state of every
register. The check top holds the reset port low for the first 8 cycles, leaves every input free after
that, and stretches any later pulse shorter than 8 cycles to 8. Every output bit is compared in every
cycle, reset included. ``scan_en`` is held low, because the RTL holds no scan chain.

The lanes, the exponent unit and the row sum are cut out as boxes. Their outputs become free inputs
shared by both copies, and their inputs are compared in every cycle like the outputs. The mutants do not
reach them, so the cut can only add behaviour. The top's case places the real ``sync_2ff`` and the
front end's tile reset register in front of the tile, so the tile sees the top's reset four edges late
with the pipeline's own start state before it.

The proofs use Yosys to elaborate and ABC to prove (property directed reachability, 1,200 s each). The
failing cases are searched by bounded model checking to 60 cycles. The equivalence checker's own reset
mode was tried first and is kept in ``tools/logs``. On the normalizer case it found no relation between
the registers within 1,120 s and gave no answer. Without the pulse stretcher it showed that a later
one-cycle reset exposes the mutant, which is outside the specification.

Data registers kept once
~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 95 lets ``last_valid`` load the snapshot bank and clock the reciprocal's first stage during reset.
A reset pulse shorter than 3 cycles that reaches the tile from the reset pipeline's start state, ahead of
the first long reset, can carry the difference a few stages further down the reciprocal. The copies'
data registers then differ after the reset, while every control register agrees. A proof of the whole
miter needs an invariant that ties each of these bits in the two copies to the control that reads them,
and it carries two copies of every multiplier of the reciprocal and the normalizer. On commit 10f4eff
that proof stayed in frame 2 for 1,200 s.

The top's case therefore keeps the data registers of the snapshot bank, the reciprocal and the
normalizer, and the result register, only in the design's copy (30 registers, 952 flops). The mutant's
copy reads the design's value while a flag for that register is clear, and a free value in every cycle
while the flag is set. Its own logic in front of the register is dropped. The flag starts clear and is
set after an edge at which

- one copy loads the register and the other does not,
- both load it and a flop that feeds its input logic differs between the copies (for a kept register,
  its flag is set), or
- neither loads it and the flag was already set.

Otherwise it is cleared. The miter stops with an error if a kept register's input logic, compared gate
by gate from its leaves, is not the same in both copies, so equal leaves give equal loaded values. Inputs
and box outputs are shared and cannot differ. By induction over the cycles, the mutant's register equals
the design's whenever its flag is clear. Every run of the real miter is then matched by the run of the
kept one in which each free value is the mutant's own register value, with the same outputs. The kept
miter can only add behaviour, so a proof of it proves the real miter. No invariant is assumed. The output
and box comparisons are unchanged, and the result register is compared through its kept value.

Results
-------

.. code-block:: text

   normalizer_select_valid
   Invariant F[10] : 670 clauses with 0 flops (out of 1125) (cex = 0, ave = 30.97)
   Verification of invariant with 670 clauses was successful.  Time =     0.54 sec
   Property proved.  Time =    20.13 sec

   normalizer_select_valid_reset_1
   Output 0 of miter ... was asserted in frame 5. Time =     0.18 sec

   tile_last_valid, whole miter on commit 10f4eff
   Reached timeout (1200 seconds) in frame 2.
   Property UNDECIDED.  Time =  1200.06 sec

   tile_last_valid
   miter: 1649 flops in each copy, 1645 with a free start value, 18 boxes, 579 compared bits, 952 data flops in 30 registers held once
   Invariant F[21] : 239 clauses with 0 flops (out of 1021) (cex = 0, ave = 34.27)
   Verification of invariant with 239 clauses was successful.  Time =     0.03 sec
   Property proved.  Time =     7.46 sec

   tile_last_valid_reset_1
   Output 0 of miter ... was asserted in frame 15. Time =     0.36 sec

   snapshot_early_load
   Output 0 of miter ... was asserted in frame 5. Time =     0.12 sec

================================  ======  ===================  ======================================
case                              reset   expected             result
================================  ======  ===================  ======================================
normalizer_select_valid           8       proved               proved, inductive invariant at frame 10
normalizer_select_valid_reset_1   1       counterexample       counterexample in frame 5
tile_last_valid, whole miter      8       proved               undecided after 1,200 s
tile_last_valid                   8       proved               proved, inductive invariant at frame 21
tile_last_valid_reset_1           1       counterexample       counterexample in frame 15
snapshot_early_load               8       counterexample       counterexample in frame 5
================================  ======  ===================  ======================================

Mutant 19 is proved equivalent to the design for any start state, any inputs and any sequence of
resets of at least 8 cycles, with ``scan_en`` low. A reset of one cycle shows it, which agrees with
run 018.

Mutant 95 is proved equivalent under the same conditions, with the top's reset path in front of the
tile. After signal correspondence the kept miter has 1,021 flops, against 1,956 for the whole one, and no
multiplier appears twice. Property directed reachability closed it in under 8 s. The one-cycle reset
still fails, and the early load fails in frame 5, so the kept registers do not hide a difference that
reaches the outputs through data alone. Both survivors are now proved equivalent, as run 018 judged, and
no bench test is needed to kill them.

``make mutant-proofs`` ran end to end on commit 1f61c28 in 2 min 35 s on three CPUs and printed
``mutant proofs: every case as expected``. An undecided case is still a failure of the target. A change
to the input logic of a kept register was tried once on a scratch patch (``held_row_sum`` loaded
inverted), and the miter stopped on it with ``the input logic of a data register differs between the
copies``. That patch is not kept as a case, because it fails by design before any proof. Scan mode is
not checked, since ``scan_en`` is held low in every case.
