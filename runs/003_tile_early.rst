003 Tile early sign-off
=======================

The early sign-off run on the placed DEF of run 002 (``make tile-early``), which reads the func and
shift constraints at every corner with ideal clocks.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: timed_endpoints=10918 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL attn_tile (not signed off): 5 passed

Every input has a delay, every output one too, no endpoint is unconstrained, and both case analyses on
scan_en have their reasons and match paths. No cell lies over 30 um from a tap. The constraints needed
no change.

The design description of the tile was not yet in the repository, so this run read a stand-in in the
build folder with the tile's RTL files, its clock and its reset. The run is to be repeated on the
committed description.
