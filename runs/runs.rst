Runs
====

One row per run that decided something, newest last. WNS, TNS and hold are
at the slow corner (hold at the corner the stage times), in ns. Area is the
standard-cell area in um2. Each record beside this table gives the paths,
the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 0404408
     - wse_stripe
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 444,263
     - First synthesis of both levels
   * - 1
     - 0404408
     - neiva_wse
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 376,647
     - First synthesis of both levels
   * - 2
     - 0404408
     - wse_stripe
     - placement
     - +0.034
     - 0
     - -0.509
     - --
     - --
     - 570,921
     - First placement of both levels
   * - 2
     - 0404408
     - neiva_wse
     - placement
     - -1.739
     - -3.392
     - +0.051
     - --
     - --
     - 483,097
     - First placement of both levels
