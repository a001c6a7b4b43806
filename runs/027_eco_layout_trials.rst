027 ECO layout: the repair touched the frozen design
====================================================

The ECO's layout stage (``flow/eco/functional.tcl``) reads release 1.0's final routed database, removes
the fillers, starts an incremental global route, creates the 62 cells of run 026's patch, hooks each new
register to the clock and scan-enable nets of a register of the same clock and stitches it into that
register's chain just ahead of it, sweeps the old cones' dead gates, places the new cells at the mean of
the cells they join, legalizes with every start cell locked, repairs, destroys the wires of every net
whose pins changed and routes again. Two trials decided how it repairs. Neither was kept. The first ran the stage as committed in c1a7a1f, and the second the same stage with the constraints read again, from the working tree before fbf22ec, which holds both fixes.

In the first trial the repair added 206 hold buffers and resized 399 cells to cure one end:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -284.689 | -284.689 | u_sram_seq.g_clear[2].u_clear_sync.meta$_DFF_P_/D
       final |     399 |     206 |            0 |    +0.0% |  18.366 |   0.000 | u_ring_node.req_q\[1\]$_DFF_P_/SI
   changes: added 268 removed 8 resized 396 moved 0 rerouted 1256

The end is the first stage of the new clear-request synchronizer, whose path from ``ring_clk`` the
constraints cut for hold. The constraints had been read with the database, before the new flops existed,
and an exception binds to the pins that exist when it is read. The stage now reads the constraints again
once the patch is in. In the second trial no end missed hold, but the repair still added 209 buffers and
resized 351 cells, because its hold pass pads every end that meets hold narrowly (598 ends here, most of
them scan-shift hops of the frozen design):

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 598 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   changes: added 271 removed 8 resized 348 moved 0 rerouted 1183

The frozen design met hold at sign-off with those ends as they were, so the ECO now pads only the
register inputs on the nets that the patch changed, to the ECO stage's 10 ps margin at both corners,
and the repair's own hold pass runs with a margin just under zero, so that it acts only on a miss. Setup
repair runs without its last steps, which may change the clock tree.

========================================  ==============  ==============  ==============
figure (router's timing, after routing)   trial 1         trial 2         run 028
========================================  ==============  ==============  ==============
cells added / removed                     268 / 8         271 / 8         62 / 8
cells resized / moved                     396 / 0         348 / 0         0 / 0
nets rerouted                             1,256           1,183           111
setup WNS, SS                             +51.0 ps        +51.0 ps        +50.9 ps
hold WNS, FF                              +20.8 ps        +20.8 ps        +17.4 ps
========================================  ==============  ==============  ==============
