020 Top clock tree evened out in the ECO stage
==============================================

Run 017 left the skew across the hierarchy at 72.6 ps, against the 50 ps proposed in the specification.
The arrivals of the flat run show three parts: the top's own registers spread over about 60 ps, the tiles'
clock pins over 46 ps, and the SRAMs' clock pins stand 25 to 50 ps after the registers around them,
because the nearest leaf of the tree is 100 um or more away. Three attempts were made on the tree, the third in two variants.

=====================================================  ===============================================
attempt                                                result
=====================================================  ===============================================
builder's skew limit 25 ps (run 015)                   below its own reserve: a later and wider tree,
                                                       410 to 504 ps after the tree
builder's skew limit 50 ps, flow from the tree stage   the same tree as at 70 ps: the builder keeps
on in a trial folder                                   56 ps back for legalization and routing
tree evened out on the routed, extracted top with a    kept: the builder's routed skew from 89.7 to
40 ps limit, then the ECO's hold repair                78.1 ps; flat skew from 72.6 to 61.2 ps
the same, with the rounds judged by skew alone         the first round cost 0.4 ps of hold and was
                                                       undone, so nothing changed
=====================================================  ===============================================

The third attempt went into the ECO stage (commits adfecd6 and 247fd71). The repair rerouted
the nets whose pins it changed, the ECO stage then repaired the hold at FF from -0.4 ps back to +17.1
ps, and the router ended with no violation. The database, GDS, picture and views were rebuilt with
``make top-views top-picture-routed``, from the filled stage of run 015 onwards.

===================================  ================  ================
figure                               before (run 015)  after (run 020)
===================================  ================  ================
setup WNS, SS, router                +21.3 ps          +20.9 ps
hold WNS, FF, router                 +16.5 ps          +17.1 ps
register arrivals, SS                370.1 to 433.7    376.5 to 434.4
tile clock pins, SS                  215.3 to 261.2    219.4 to 261.3
SRAM clock pins, SS                  417.4 to 448.2    414.7 to 442.1
flat setup WNS, ``func``, SS         +1.1 ps           +19.8 ps
flat hold WNS, ``func``, FF          +11.0 ps          +11.0 ps
flat skew across the hierarchy       72.6 ps           61.2 ps
===================================  ================  ================

``make checks`` on the new layout (commit 247fd71) passed eight of ten checks:

.. code-block:: text

   SCAN PASS: 9 chains of attn_top, 52668 flops, shifted end to end
   RESET PASS: every control output and the ring's registers known after both resets at their minimum length
   FLAT PASS: 2 modes at 2 corners, 16 block instances (parasitics: top extracted, block extracted; clocks propagated)
   CLOCKS FAIL: flat clk: skew 61.2 ps over 50 ps
   LATENCY PASS: 38 cycles in 8 runs, at most 48
   IR FAIL: input missing or unreadable

The loop slack is +30.8 ps setup and +71.8 ps hold at SS, and +466.9 ps setup and +26.6 ps hold at FF,
in each of the sixteen tile instances. Flat timing now counts a driver without parasitics only where its
net has a load, and finds none. The 450 that run 017 reported are unused adder outputs and tie cells.
The IR check failed because the whole top run that writes its input was still going. It is run again
on that run's report in run 021.

The skew stays over the proposed limit, and is listed in signoff/pending with this figure. The earliest
registers are activation and front-end registers behind clock gates near the west channel (351 ps), and
the latest are the SRAMs of the top row (412 ps) and the tiles of column 3 (407 ps).

.. image:: 020_top_route.png
