Runs
====

One row per run that decided something, newest last. WNS, TNS and hold are
at the slow corner (hold at the corner the stage times), in ns. Area is the
standard-cell area in um2. Each record beside this table gives the paths,
the diagnosis and the fix. From run 3 on, WNS and hold are the sign-off
command's worst over every mode and corner where it was run (runs 3 to 5),
and the flow's own figures otherwise.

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
   * - 3
     - 4785984
     - neiva_wse
     - routed
     - +0.860
     - 0
     - -0.039
     - 0
     - 0
     - --
     - Timing closure of the routed top
   * - 4
     - 60c8036
     - neiva_wse
     - routed
     - +0.279
     - 0
     - +0.076
     - 0
     - 0
     - --
     - Timing closure of the routed top
   * - 5
     - 4f70b50
     - neiva_wse
     - ECO
     - +0.569
     - 0
     - +0.108
     - 0
     - 0
     - --
     - Timing closure of the routed top
   * - 6
     - 7cd5cdf
     - wse_stripe
     - ECO
     - +0.361
     - 0
     - +0.135
     - 0
     - 0
     - 729,686
     - Whole-word pointer reads and the larger partition
   * - 6
     - 7cd5cdf
     - neiva_wse
     - ECO
     - +1.068
     - 0
     - +0.102
     - 0
     - 0
     - 429,371
     - Whole-word pointer reads and the larger partition
