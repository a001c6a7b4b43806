022 Sequential proofs of the two surviving mutants
==================================================

Two mutants survived the function sign-off. Run 018 judged both equivalent under the specification's
minimum reset of 8 cycles by reasoning alone. This run tries to prove them with ``make mutant-proofs`` on
commit 10f4eff, which applies each mutant as a patch to a copy of the RTL under ``build/mutant_proofs``.

===========================  =========  =========================================================
case                         level      change
===========================  =========  =========================================================
``normalizer_select_valid``  attn_tile  mutant 19, ``u_normalizer.select_valid`` loses its reset
``tile_last_valid``          attn_top   mutant 95, ``u_tile_r2_c2.last_valid`` loses its reset
===========================  =========  =========================================================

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
failing cases are the same checks with the first reset one cycle long, searched by bounded model
checking to 60 cycles. The equivalence checker's own reset mode was tried first and is kept in
``tools/logs``. On the normalizer case it found no relation between the registers within 1,120 s and
gave no answer. Without the pulse stretcher it showed that a later one-cycle reset exposes the mutant,
which is outside the specification.

Results
-------

.. code-block:: text

   normalizer_select_valid
   Invariant F[10] : 670 clauses with 0 flops (out of 1125) (cex = 0, ave = 30.97)
   Verification of invariant with 670 clauses was successful.  Time =     0.28 sec
   Property proved.  Time =    15.63 sec

   normalizer_select_valid_reset_1
   Output 0 of miter ... was asserted in frame 5. Time =     0.21 sec

   tile_last_valid_reset_1
   Output 0 of miter ... was asserted in frame 15. Time =     1.99 sec

   tile_last_valid
   Reached timeout (1200 seconds) in frame 2.
   Property UNDECIDED.  Time =  1200.06 sec

================================  ======  ===================  ======================================
case                              reset   expected             result
================================  ======  ===================  ======================================
normalizer_select_valid           8       proved               proved, inductive invariant at frame 10
normalizer_select_valid_reset_1   1       counterexample       counterexample in frame 5
tile_last_valid                   8       proved               undecided after 1,200 s
tile_last_valid_reset_1           1       counterexample       counterexample in frame 15
================================  ======  ===================  ======================================

Mutant 19 is proved equivalent to the design for any start state, any inputs and any sequence of
resets of at least 8 cycles, with ``scan_en`` low. A reset of one cycle shows it, which agrees with
run 018.

Mutant 95 is not proved. The mutant lets ``last_valid`` load the snapshot bank and clock the first
reciprocal stage during reset, so their data registers differ from the design's after the reset, and
the invariant must say that they are reloaded before they are read. Property directed reachability did
not find it within 1,200 s, and nothing shorter than an unbounded proof is claimed. The one-cycle case
does fail, so the check is not vacuous. ``make mutant-proofs`` therefore fails on this case. The next
step is to cut the normalizer's data path as well, or to give the bank's reload as a proved invariant.

The undecided case was run from a scratch copy of the same commands before the make target was written,
and the other three through the target's script. The target itself was not run end to end, because its
undecided case takes 20 minutes.
