P6 to P8: detailed routing, the tree stage reworked, the deferral store placed
==============================================================================

Three runs on one machine, each at 8 threads. P6 took the RTL of P5 through
detailed routing again, with the layer adjustments of ``flow/route_prepare.tcl``.
The tree stage was then reworked from what P6's tree showed (trial T1 on P6's
placement), P7 ran the reworked stage with the ``idx_in`` ready fix, and P8
ran it on the RTL with the deferral store (design review, finding S2).
Timing figures marked derated are the flow's with 5% derates and
reconvergence removal, from the placement or global-routing estimate of
parasitics, and not sign-off's.

Detailed routing of P6
----------------------

Global routing closed with no overflow (M2 at 50.9% of its reduced
capacity). The first pass of detailed routing took 65 minutes and left
fewer violations than P5, but still mostly end-of-line keep-out on M2::

    [INFO DRT-0199]   Number of violations = 30787.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   1613      0    187      0    210
    Metal Spacing      151      0    558      0   1551      0    783
    Recheck             24      0   4561      0   3008      0    883
    Short                0      1   1539     55    489     18    684
    eolKeepOut           0      0  10767      0    714      0   1043

The first repair iteration had reached 23,406 violations at 40% after 45
minutes, about a tenth of the die per 14 minutes, when the run was stopped to
free the machine for P7 and P8. At that pace the route would not have ended
within the session, so P6 has no GDS.

Hold buffers
------------

P6's tree stage inserted 12,093 hold buffers and still left -179 ps of hold
at SS and -106 ps at FF with derates. A probe of the tree before repair
(same placement, same tree) split the hold checks as follows:

=============================  ==============  ===========================
Check at FF                    Without derates  With derates and removal
=============================  ==============  ===========================
below 0 ps                     1,717            3,656
below 12 ps (the old margin)   9,306            6,891
of those below 12 ps, SI pins  7,747            4,828
register file inputs            517              724
=============================  ==============  ===========================

The flops' clock arrivals were not the cause (10th to 90th percentile 495
to 527 ps at SS, 462 to 564 ps in all). Three things were:

* The chains were stitched by location before the tree, so most scan hops
  joined flops on different leaves. Without derates almost every hop sat
  between 4 and 12 ps of slack, so a flat 12 ps margin buffered nearly every
  flop, while the hops that really needed delay were the ones across
  branches, which a flat margin does not rank.
* The register files were clocked at the flops' mean arrival. Their inputs
  need 50 ps of hold, while every path into and out of them had more than
  300 ps of setup slack (read address +531 ps, write data +325 ps, read
  data +327 ps at SS).
* The root gates' enable flops were clocked from the gate's net through six
  buffers, 150 ps ahead of their scan neighbours at FF (-131 ps of hold on
  ``u_line_out.g_slot[6].written[1]``), and the early clock cost the path
  from ``ret_valid`` 257 ps of setup. The enable paths themselves had 570 to
  690 ps of setup slack at SS, so the early clock was not needed.

The tree stage now reorders each chain by clock leaf after the tree
(``flow/scan_restitch.tcl``), clocks the register files 100 ps ahead of the
flops' mean at SS, leaves the enable flops on the tree, lets hold repair use
the kit's HB delay cells, and repairs hold twice, first without derates at
4 ps and then with derates and reconvergence removal at 3 ps. In T1 the
second pass repaired 1,316 endpoints, and the whole tree script, both passes
included, took 14.5 minutes, not the hours that the tree's retiming after
each change had suggested.

=====================================  ============  ============  ============  ============
After the tree stage                   P6            T1            P7            P8
=====================================  ============  ============  ============  ============
RTL                                    abb2794       abb2794       2bb0064       9c81a41
hold buffers                           12,093        2,712         2,070         1,233
setup, derated, SS (ps)                -104.8        -108.6        -59.2         -56.1
setup TNS, derated (ns)                -8.9          -7.1          -16.4         -3.3
hold, derated, SS / FF (ps)            -179 / -106   +3.7 / -5.6   +6.8 / +2.9   +3.8 / +3.0
=====================================  ============  ============  ============  ============

T1 is the reworked stage on P6's placement. In T1 the chain to the register
files started with eight buffers and could not come down to its target (467
ps for 411). Chains now start with two buffers and grow in up to three
rounds, after a single round from two buffers left ``ctl_clk`` 68 ps short of
clk's mean in P7 (437.5 ps for 505.3). P8 ended 0.1 ps from its target.

Setup
-----

T1's worst setup path ran from ``idx_tvalid`` through the window count and
the beat counter to ``idx_tready_q``, 16 levels behind the 500 ps input delay
(-127.6 ps derated). ``idx_in`` now works out the next ready for a transfer
and for none from registered state, and the transfer selects in the last
gate. P7's placement went from -108.0 ps before repair (P6) to -21.4 ps. The
next paths in T1 were the picker's command register (-74 ps, behind a 142 ps
HB4 hold cell on a table line bit that also feeds a short path) and 51 fine
clock gate enables (-56 ps), whose gates sit about 200 ps ahead of the
flops that launch the enable.

P7 at global routing (derated): setup -69.2 ps with -22.4 ns TNS at SS, hold
+3.6 ps at SS and -3.8 ps at FF (-15.9 ps TNS), 68,201 cells without taps.

P8, the deferral store
----------------------

Flat synthesis gives 71,951 cells against 63,389 for P6, so the outline at
46% grows to a 217.728 x 146.880 um die (core 213.408 x 142.560 um, 45.7% at
the floorplan). Placement repair took setup from -65.8 ps to +20.1 ps, and
the tree stage ended at -56.1 ps derated with hold met at both corners. The
store did not make the table cycle worse: P8's setup after the tree is
better than P7's, with a fifth of the TNS.

Detailed routing of P7 and P8
-----------------------------

P7's first pass was run alone as a diagnostic, with the route ending after
it so that the router writes its markers. A fifth of the hold buffers did not
change the router's picture: at 90% of the pass it stood at 18,381
violations, where P6 stood at 17,644. The kernel then stopped it for memory
(27.9 GB at its peak), because P8's route had been started beside it. Two
routes of this size do not fit the machine's 47 GB together.

P8's first pass was then run alone at 14 threads. It took 37.8 minutes and
31.3 GB at its peak, and left the same picture on the frozen RTL::

    [INFO DRT-0199]   Number of violations = 31679.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   1509      0    239      0    208
    Metal Spacing      238      0    631      0   1516      0    827
    Recheck             18      0   4940      0   3202      0   1066
    Short                0      2   1766     69    473     31    803
    eolKeepOut           0      0  10071      0    865      0   1161

The router's end iteration of 1 runs iterations 0 and 1, so that run wrote
no markers after its first pass and was stopped in iteration 1. The markers
of a first pass are needed to find where the M2 end-of-line keep-out
violations gather, and they are the next step.

Not checked in this record: sign-off's own timing, and the project's checks
on these databases, except where the table of runs names them.
