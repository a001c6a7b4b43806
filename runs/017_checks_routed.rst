017 Own checks on the routed levels
===================================

``make checks`` on the routed tile (run 014) and the routed top (run 015), commit 5255984. Eight of
the ten checks pass. Flat timing reads the top's netlist with all sixteen tile netlists and every
level's extracted parasitics, with clocks propagated.

=================  ===========  ==========  ===============
mode, corner       setup WNS    hold WNS    unconstrained
=================  ===========  ==========  ===============
func, SS           +1.1 ps      +30.6 ps    0
func, FF           +146.1 ps    +11.0 ps    0
shift, SS          +819.8 ps    +30.6 ps    0
shift, FF          +915.3 ps    +11.0 ps    0
=================  ===========  ==========  ===============

The worst accumulator-loop slack is the same in every tile instance: +30.8 ps setup and +71.8 ps hold
at SS, and +466.9 ps setup and +26.6 ps hold at FF. Each tile's clock arrives through the top's
balanced tree, so the loop sees only the tile's own skew.

Two checks fail:

.. code-block:: text

   CLOCKS FAIL: flat clk: skew 72.6 ps over 50 ps
   IR FAIL: input missing or unreadable

The skew across the hierarchy is 72.6 ps against the 50 ps limit proposed in ``mk/checks.mk``. The
top's tree builder was given 70 ps (run 015), because at 25 ps it met the limit worse after routing.
Flat setup still holds +1.1 ps at SS, so the skew costs margin rather than the clock. The IR check has
no top figure, because run 016 ended without a report. That run's ir check had read 0.96% on VDD and
1.04% on VSS.

450 drivers carry no parasitics in the flat run, which is a gap in the check's coverage.
