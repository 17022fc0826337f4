Runs
====

One row per run that decided something. Slacks are the sign-off command's
where a sign-off ran, else the flow's own at the stage reached; setup at the
slow corner, hold at the fast one. Overflow counts global-route edges over
the adjusted capacity. Area is standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 9 9 9 10 8 11 12

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 341,747 (tile)
     - engine size
   * - 002
     - tile
     - placement
     - +0.201
     - 0
     - -0.28
     -
     -
     - 437,693
     - first placement
   * - 002
     - top
     - placement
     - +0.173
     - 0
     - -0.58
     -
     -
     -
     - first placement
   * - 003
     - tile
     - sign-off
     - -0.199
     -
     - -0.046
     - 0
     - 0
     - 446,996
     - tile first sign-off
   * - 003
     - tile
     - sign-off
     - +0.609
     - 0
     - +0.047
     - 0
     - 0
     - 444,161
     - tile first sign-off
   * - 004
     - top
     - clock tree
     - -0.92
     -
     - +0.10
     -
     -
     -
     - top clock trunk
   * - 005
     - top
     - detailed route
     -
     -
     -
     -
     - 653 to 0
     -
     - top tile pins
   * - 006
     - top
     - detailed route
     - -0.75
     - -74.9
     - +0.02
     - 842
     - 0
     -
     - top global route
   * - 007
     - top
     - sign-off
     - -1.313
     - -63.3
     - +0.013
     - 842
     - 0
     - 519,973
     - top first sign-off
   * - 008
     - top
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - top balanced groups
   * - 009
     - top
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
     - top channels
   * - 010
     - top
     - sign-off
     - +0.023
     - 0
     - +0.098
     - 0
     - 0
     - 493,582
     - top timing, reset, sign-off
   * - 011
     - both
     - RTL freeze
     - 
     - 
     - 
     - 
     - 
     - 
     - RTL freeze
   * - 012
     - both
     - release sign-off
     - +0.609 / +0.023
     - 0 / 0
     - +0.047 / +0.039
     - 0
     - 0
     - 444,161 / 493,582
     - release sign-off
   * - 013
     - top
     - sign-off timing
     - +0.197
     - 0
     - +0.034
     - 0
     - 
     - 
     - top flat skew
   * - 014
     - both
     - release sign-off
     - +0.609 / +0.197
     - 0 / 0
     - +0.047 / +0.034
     - 0
     - 0
     - 444,161 / 502,768
     - release sign-off, second
   * - 015
     - both
     - views
     -
     -
     -
     -
     -
     -
     - abstract lanes
   * - 016
     - top
     - sign-off timing (partial)
     - +0.225
     - 0
     - +0.080
     - 0
     -
     -
     - top placed cells
   * - 017
     - both
     - mutants
     -
     -
     -
     -
     -
     -
     - mutant attempts
   * - 018
     - top
     - extra DRC (earlier GDS)
     -
     -
     -
     -
     - 0
     -
     - top extra DRC
   * - 019
     - both
     - whole sign-off, eb41ef2
     - +0.225
     - 0
     - +0.080
     -
     - 0
     - 486,720 (top)
     - whole sign-off
   * - 020
     - top
     - sign-off timing (partial)
     - +0.198
     - 0
     - +0.049
     - 4
     - 0
     - 480,134
     - via resistance
   * - 021
     - both
     - reading of run 020's reports
     - +0.198
     - 0
     - +0.049
     -
     -
     -
     - margins
   * - 022
     - both
     - release 1.0, 80712c1
     - +0.609 / +0.198
     - 0 / 0
     - +0.047 / +0.049
     -
     - 0 / 0
     - 444,161 / 480,134
     - release
   * - 023
     - top
     - extra DRC (final layout)
     -
     -
     -
     -
     - 0
     -
     - top extra DRC, final
   * - 024
     - top
     - extra DRC (release GDS)
     -
     -
     -
     -
     - 0
     -
     - top extra DRC, release
   * - 025
     - tile
     - extra DRC (release GDS)
     -
     -
     -
     -
     - 0
     -
     - tile extra DRC
   * - 026
     - top
     - strict antenna (release GDS)
     -
     -
     -
     -
     - 0
     -
     - strict antenna
   * - 027
     - both
     - repeat of 022, a091a37
     - +0.609 / +0.198
     - 0 / 0
     - +0.047 / +0.049
     -
     - 0 / 0
     - 444,161 / 480,134
     - repeat
   * - 028
     - both
     - 1.0 rebuilt, power split
     - +0.609 / +0.198
     - 0 / 0
     - +0.047 / +0.049
     -
     - 0 / 0
     - 444,161 / 480,134
     - power split
   * - 029
     - both
     - 1.0 on the kit's library
     - +0.546 / +0.099
     - 0 / 0
     - +0.017 / +0.015
     -
     -
     -
     - correlation
   * - 030
     - both
     - trial layouts of 1.1
     -
     -
     -
     -
     -
     -
     - recovery trials
   * - 031
     - both
     - release run of b97d4ac
     - +0.769 / +0.160
     - 0 / 0
     - +0.009 / +0.084
     -
     -
     - 438,588 / 450,973
     - flat skew 0.741
   * - 032
     - both
     - release run of 8bedc24
     - +0.769 / +0.131
     - 0 / 0
     - +0.009 / +0.065
     -
     -
     - 438,588 / 452,440
     - antenna at an SRAM
   * - 033
     - both
     - release 1.1, 25e04e1
     - +0.769 / +0.179
     - 0 / 0
     - +0.009 / +0.053
     -
     - 0 / 0
     - 438,588 / 452,604
     - release 1.1
   * - 034
     - top
     - metal-only change on the 1.2 layout
     - +0.206
     - 0
     - +0.059
     - 0
     - 0
     - 460,155
     - ECO trial, frozen passed
   * - 035
     - both
     - trial layouts with spares
     - +0.863 / +0.210
     - 0 / 0
     - +0.022 / +0.050
     -
     -
     -
     - spare layouts, fixes
   * - 036
     - both
     - release 1.2, bb07d5f
     - +0.863 / +0.210
     - 0 / 0
     - +0.022 / +0.054
     -
     - 0 / 0
     - 442,665 / 460,155
     - release 1.2
   * - 037
     - both
     - extra DRC, SDC compare, cold cells
     -
     -
     -
     -
     - 0 / 0
     -
     - checks on 1.2
   * - 038
     - top
     - counter mode, three patches
     - +0.210
     - 0
     - +0.054
     -
     - 0
     - 460,155
     - counter mode
   * - 039
     - both
     - release 1.3, 0891b3a
     - +0.863 / +0.210
     - 0 / 0
     - +0.022 / +0.054
     -
     - 0 / 0
     - 442,665 / 460,155
     - release 1.3
   * - 040
     - top
     - extra DRC, density, stricter antenna
     -
     -
     -
     -
     - 0, density 13 rules
     -
     - decks on 1.3
   * - 041
     - both
     - 8.0 ns trials 1 to 7
     - +0.787 / +0.288
     - 0 / 0
     - +0.029 / +0.062
     - 0
     - 0
     - 443,984 / 462,414
     - grade layouts
   * - 042
     - both
     - release 2.0, e0e96f1
     - +0.787 / +0.288
     - 0 / 0
     - +0.029 / +0.062
     -
     - 0 / 0
     - 443,984 / 462,414
     - release 2.0
   * - 043
     - both
     - extra DRC, density, stricter antenna
     -
     -
     -
     -
     - 0, density 13 rules
     -
     - decks on 2.0
   * - 044
     - both
     - release 2.0's GDS measured
     -
     -
     -
     -
     -
     -
     - densities before fill
   * - 045
     - both
     - fill trials 1 to 7
     - +0.181 with fill (flat)
     -
     - +0.077 with fill (flat)
     -
     - 0, density passes
     - 443,984 / 462,414
     - fill trials
   * - 046
     - top
     - metal-only trial on 2.1
     - +0.285
     - 0
     - +0.062
     -
     - 0, density passes
     - 462,414
     - trial change
   * - 047
     - both
     - release 2.1, 1b7d6b3
     - +0.787 / +0.288
     - 0 / 0
     - +0.029 / +0.062
     -
     - 0 / 0, density passes
     - 443,984 / 462,414
     - release 2.1
   * - 048
     - both
     - extra DRC, stricter antenna on 2.1
     -
     -
     -
     -
     - 0
     -
     - decks on 2.1
   * - 049
     - both
     - release 2.1 repeated, 1b7d6b3
     - +0.787 / +0.288
     - 0 / 0
     - +0.029 / +0.062
     -
     - 0 / 0, density passes
     - 443,984 / 462,414
     - release 2.1 repeated
   * - 050
     - top
     - metal-only trial on 2.1, earlier leaf
     - +0.291
     - 0
     - +0.062
     -
     - 0, density passes
     - 462,414
     - trial change
   * - 051
     - top
     - tiles' clock gates, trunk trials A to C
     - +0.217
     - 0
     - +0.075
     -
     - 0
     - 465,363
     - tiles' clock gates
   * - 052
     - both
     - release 2.2
     - +0.787 / +0.217
     - 0 / 0
     - +0.029 / +0.075
     -
     - 0 / 0, density passes
     - 443,984 / 465,363
     - release 2.2
   * - 053
     - top
     - metal-only trial on 2.2, a tile gate's enable
     - +0.218
     - 0
     - +0.081
     -
     -
     - 465,363
     - trial change
   * - 054
     - top
     - extra DRC, stricter antenna on 2.2
     -
     -
     -
     -
     - 0
     -
     - decks on 2.2
   * - 055
     - both
     - release 2.3
     - +0.787 / +0.217
     - 0 / 0
     - +0.029 / +0.075
     -
     - 0 / 0, density passes
     - 443,984 / 465,363
     - release 2.3, 2.2's layouts
   * - 056
     - both
     - release 2.4
     - +0.826 / +0.312
     - 0 / 0
     - +0.028 / +0.044
     -
     - 0 / 0, density passes
     - 443,989 / 470,915
     - release 2.4, clock slew repair
