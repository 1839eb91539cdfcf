..
   ============================================================================
   tile_route_1.rst    Tile to GDS and its first full sign-off run
   ============================================================================

##############################
Tile Routing and Sign-Off, 1
##############################

The tile was taken from placement through the clock tree, post-tree repair at
SS and FF, global and detailed routing, fill and GDS with ``make edc_tile.gds``
at eight threads, and then judged by ``signoff run signoff/edc_tile.toml``
(run ``edc_tile.full``). The flow's own figures and sign-off's are given in
the following table.

.. table:: Tile from the tree to sign-off

   ===========================  ===================  ======================
   Item                         Flow report          Sign-off
   ===========================  ===================  ======================
   Setup WNS at SS              +7.9 ps (tree),      +7.1 ps
                                +10.8 ps (final)
   Hold WNS at FF               +5.6 ps (final)      +5.0 ps
   Global route overflow        0                    -
   Detailed route violations    0                    routing passed
   Clock latency and skew       -                    215 ps, 37.5 ps
   Power                        -                    9.56 mW
   Static IR drop               -                    0.288% (limit 0.5%)
   DRC and LVS                  -                    both passed
   ===========================  ===================  ======================

Sign-off passed 25 checks. Two failed::

   FAIL  rtl          3 of 5 items passed, 172 s
           fail outputs: 104 of 104 outputs differ from the RTL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for edc_tile

Every output and 1,751 of 1,882 registers differed, while ``equiv`` (final
netlist against the synthesized one) passed. The cause is the flop mapping:
the scan flop has only QN, and synthesis puts the inverter on the D side so
that QN drives ports and links directly, so every register holds the
complement of its RTL register and no proof can match the two start states.
The configuration now lists every register under ``[[retimed]]`` with that
reason, which leaves the outputs to the proof where it closes and to 20,000
random cycles elsewhere. The ``rtl`` check then passed on the same layout (103
of 2,909 compare points on random cycles). The record row is written by a run
with ``--record``.

The first sign-off of this layout failed the IR drop on VSS at 0.516%
against the tile's 0.5%. The M5 straps were moved from a 5.4 um to a 2.7 um
pitch and the tile was run again from the grid, which gave the figures above.

Five mutants in the tile survive (one adder-tree bit, four in the kernel
shadow's clock-gate enable and the strobe pipeline's reset). The last four are
reasoned unobservable at the ports: every swap loads the shadow before its
strobe, so a shadow or strobe that is not reset changes no output.

A second full run on the same layout with the ``[[retimed]]`` entry and
``--record`` (run ``edc_tile.record``) wrote the tile's row of the record
file and ended::

   PASS  rtl          6 of 6 items passed, 347 s
   SIGNOFF PASS edc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile is signed off at its own level on this layout. The five surviving
mutants above stay listed as weaknesses of the testbench.
