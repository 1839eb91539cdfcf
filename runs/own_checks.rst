..
   ============================================================================
   own_checks.rst    Own checks and their failures on bad inputs
   ============================================================================

#################################
Own Checks on Good and Bad Inputs
#################################

Each check that the project writes was run on the design and once on a
deliberately broken copy, which was made in a scratch folder and never
committed. The results are given in the following table, with the line that
each check printed on the bad input.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Design result
     - Bad input
     - Printed on the bad input
   * - Loads (``LEVEL.loads``)
     - tile 22 at most (routed), top 17 (synthesized)
     - 30 NAND2 inputs added to a strobe register
     - ``FAIL kernel.strobe[3]$_SDFF_PP0_ has 32 loads, limit 24``
   * - Latency (``LEVEL.latency``)
     - 13 stages on every own-vector port pair
     - one extra flop on a tile ``out_data`` bit
     - ``FAIL dac_data[133] from smp_data phase 16 after 14 stages, expected [13]``
   * - Four-state reset (``xprop``)
     - control outputs known to cycle 58
     - ``pkt_out_valid`` reset replaced by a hold
     - ``FAIL cycle 8: pkt_out_valid is ...x in reset``
   * - Scan shift (``LEVEL.scan_sim``)
     - tile chains of 235 and 236, top chains of 4,039 to 4,056
     - ``SE`` tied low on one flop of chain 2
     - ``FAIL scan shift: 1 of 8 chains``
   * - Flat timing (``flat_timing``)
     - placed netlists only, see below
     - a 300 ps clock in a scratch SDC
     - ``FAIL flat timing func SS``
   * - Floorplan and scan targets (``LEVEL.check``)
     - both levels pass
     - an unstitched database
     - ``FAIL scan_chains ... chains 0 1 2 3 4 5 6 7 do not reach their scan output``
   * - Flow, constraint matching nothing
     - passes
     - ``in_dta*`` in the tile SDC
     - ``[ERROR FLW-0002] ... port 'in_dta*' not found``
   * - Flow, unconstrained endpoint
     - passes
     - east output delays deleted
     - ``[ERROR FLW-0003] floorplan: timing constraints are incomplete``
   * - Flow, unconnected supply
     - passes
     - VDD connected on some instances only
     - ``[ERROR FLW-0004] pdn: 2145 supply pins are not on a supply net``
   * - Flow, illegal macro
     - passes
     - kernel store turned R90
     - ``[ERROR FLW-0053]`` after ``... is R90, allowed R0 MY``
   * - Model tests (pytest)
     - 44 passed
     - FIR wrap shifted by one sample
     - 5 failed, 39 passed

The flat timing check has run only on the placed netlists without
parasitics, where it missed hold at FF by 20.3 ps (func) and 9.5 ps (shift)
before any hold repair. It needs the top's final netlist for a real result.
The scan simulation of the top used its first placed database with the
routed tile's netlist.
