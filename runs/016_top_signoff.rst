016 Top sign-off
================

The whole sign-off run of ``attn_top`` on the routed top of run 015 (commit cc22327), with the tiles'
views and GDS from run 014. The run stopped while its routing check was still re-checking the
router's markers in window 17, so it wrote no report. The checks that had reported are these.

======================================  ===============================================
check                                   result
======================================  ===============================================
lock, design, size, structure           pass
bench, coverage, mutants, gatesim       pass; mutants 30 of 30 and 19 of 20 in control
crossings, placement, grid, power, ir   pass; static drop 0.96% VDD, 1.04% VSS (2.0%)
drc, lvs                                pass; drc on 310 of 1,548 windows
corners, parasitics, slack, clocks      pass; setup +33.5 ps SS, hold +15.0 ps FF (func)
electrical, sdc, constrained            pass
exceptions                              pass
equiv, rtl                              fail: 32 of 3,544 macro inputs differed
frozen, rebuilt, antenna                not applicable
routing, macros, levels, goals, record  not reported
======================================  ===============================================

The 32 differing inputs are the tiles' ``scan_in`` pins, which the RTL ties low and the scan stitch
joins into the chains. A tile reads them only while ``scan_en`` is high, so the configuration holds
``u_tile_r*_c*/scan_in*`` at the RTL's 0 for the comparison (commit b9d76a8). Runs of equiv and rtl of
their own then pass 6 of 6 items each.

The surviving control mutant is ``u_tile_r2_c2.rst_n_q`` stuck at 1 on the path to ``last_valid``.
The valid pipeline behind it is still reset, and its register empties within three cycles of an
8-cycle reset, so the mutant is taken as unobservable at the ports. This rests on reasoning and on the
eleven runs passing with the mutant in all sixteen tiles from a zero and a four-state start, not on a
proof.

The router's own checker read 256 markers on the whole die, most on straight lines at its tile
edges; the router reports no violation. Sign-off's routing check, which leaves the tile-edge markers
out, is the judge and had not reported. The SRAMs have no GDS in the kit, so they are empty cells in
the merged layout and black boxes to drc and lvs.
