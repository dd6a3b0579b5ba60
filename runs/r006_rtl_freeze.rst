.. ===========================================================================
.. r006_rtl_freeze.rst    RTL freeze and the derived outline
.. ===========================================================================

============================
r006: RTL Freeze and Outline
============================

The RTL is frozen at commit be2b037. Every later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

The outline follows from the routed areas of variant ``next`` (r005),
at 53% utilization and a width of 1.6 times the height. The table
gives the derivation.

====================================  ==============================================
Item                                  Value
====================================  ==============================================
Routed standard cells                 1.258 mm2 (no fill)
Macros                                1.338 mm2
Core at 53%                           (1.258 + 1.338) / 0.53 = 4.90 mm2
Core                                  2804.16 x 1750.14 um (463 rows, 5,842 sites)
Die, with 10.08 and 7.56 um margins   2824.32 x 1765.26 um, aspect 1.59995
Utilization on that core              52.9%
Core width against the strips         2804 um, at least 2,375 um needed
====================================  ==============================================

The routed runs so far used the die of 2782.08 x 1738.80 um, which r003
derived from the placed area, at 54.5% routed utilization. The frozen
outline replaces it in the flow from the next run on.
