Run R5-E: the revisions made again on R5
========================================

Both revisions were made on run R5's final database (flow inputs of commit
``930f70f``) with the scripts of run R3-E (``make eco1``, ``make eco2``),
routed at 14 threads, and each was signed off with ``make ECO-signoff
ECO_THREADS=8`` and judged by ``make -k ECO-checks``. The patches in eco/
are those of R3-E, applied on the RTL with the line table's return repair.

ECO 1
-----

The edit and its route::

    eco_apply: before repair: worst setup slack through the new cells -361.7 ps (slow corner, derated, placement estimates)
    eco_apply: 121 cells on paths through the new logic took their SLVT flavour, 103 of them base cells
    eco_apply: legalized, after flavour changes: worst setup slack through the new cells -5.5 ps (slow corner, derated, placement estimates)
    eco_apply: ABC proves the edited database at all 62 endpoints of the patch
    eco_apply: 249 cells added, 0 moved, 73 removed, 411 nets touched
    eco_route: 0 violations after the detailed route, 364 held nets released, 0 nets of two pins or more without wires (16.9 min)

182 base cells took their SLVT flavour in all. The whole sign-off ended::

    SIGNOFF FAIL gather_engine_eco1 (not signed off): 26 passed; failed: clocks, electrical; open: slack
    OPEN  slack  fail setup/func/SS: -0.099081 ns (at least 0), entry_line[196]$_DFF_P_/QN to
                 u_read_picker.last_read_group[0]$_SDFFE_PN0P_/D; 2001 of 28152 endpoints miss, by 48.14 ns in all
    FAIL  clocks fail slew/func/TT: 86.905 ps (at most 60), ret0_tag[2]$_DFF_P_/CLK; 10 of 13158 pins over
                 fail pending/port_skew/func/SS/clk: nothing fails under the pending row
                 gather_engine_eco1:clocks:port_skew/func/SS/clk: remove the row
    FAIL  electrical  slew at lb_write_data[490]/SE, 0.3217 ns at SS, 0.3346 ns at FF (the base's)

Routing, DRC, LVS, equivalence, frozen (clock tree, ports, pins, pin order
and outline unchanged), hold (+2.5 ps at FF) and IR drop pass. Port skew
passes at 38.43 ps (``cmd_addr[27]``), so R3-E's port skew miss does not
return on this base, and its row was removed. The base's M3 corner-spacing
marker is gone, although neither of its nets is among the nets that ECO 1
touches or releases: the revision's detailed route runs over the whole
database and left no marker there. The clock slew and slew misses are the base's, on nets that ECO 1
leaves as they are.

Setup is ECO 1's own this time. The worst path starts at the table entry's
line register ``entry_line[196]`` (clock at 401.4 ps) and passes the bank-
group compare and the choice, 25 cells after the register, 16 of them ECO 1's, to
``u_read_picker.last_read_group[0]``, whose clock arrives at 354.2 ps on the
free branch. The revision computes the loaded read's group from the whole
choice in the loading cycle. The placement estimate read -5.5 ps through the
new cells; the routed, extracted figure is -99.1 ps. Against R5, 61 more
endpoints miss and 0.62 ns more in all. Own checks: scan shift, the X check,
SLVT share (17.9% of 79,805 cells) and idle power (7.5%) pass; clock skew
fails as on the base (114.25 ps, insertion 440.79 ps against 440, spread
20.41 ps).

ECO 2
-----

The edit and its route::

    eco_apply: ABC proves the edited database at all 5 endpoints of the patch
    eco_apply: 23 cells added, 0 moved, 7 removed, 57 nets touched
    eco_route: 0 violations after the detailed route, 35 held nets released, 0 nets of two pins or more without wires (11.8 min)

The final report read -68.7 ps at SS (47.9 ns in all) and +2.6 ps of hold at
FF. The whole sign-off ended::

    SIGNOFF FAIL gather_engine_eco2 (not signed off): 26 passed; failed: clocks, electrical; open: slack
    OPEN  slack  fail setup/func/SS: -0.068728 ns (at least 0), ret0_tag[3]$_DFF_P_/QN to _124955_/ENA;
                 1943 of 28152 endpoints miss, by 47.9 ns in all
    FAIL  clocks fail slew/func/TT: 86.905 ps (at most 60), ret0_tag[2]$_DFF_P_/CLK; 10 of 13158 pins over

with the base's slew miss on the scan enable net under electrical. Setup is
the base's worst path, with 3 more endpoints and 0.38 ns more in all than
R5. Routing (0 opens of 80,470 nets, no marker, the base's corner-spacing
marker cleared as in ECO 1), DRC, LVS, equivalence, frozen, hold and port
skew (37.38 ps) pass. Own checks: scan shift, the X check, SLVT share (17.5%
of 79,645 cells) and idle power (7.5%, 2.461 of 32.876 mW) pass; clock skew
fails as on the base (108.54 ps, insertion 434.47 ps, spread 20.33 ps).

The clock slew, slew and setup rows of both revisions were written in
signoff/pending after their runs, and neither run was repeated with them.
Hand-off views of the revisions were not built on R5.
