Runs
====

Each row is one run of the flow on the full RTL, with the stage that it
reached. Setup figures are for the functional mode at the slow corner. Before
the clock tree they rest on ideal clocks and estimated wires, and every figure
rests on the typical-only SRAM view, so they are estimates.

=====================  ==========  =======  =======  =======  ========  =====  =======  =======  ==============================================
Run                    Stage       WNS      TNS      Hold     Overflow  DRC    Cells    Area     Record
                                   (ps)     (ps)     (ps)                      (k)      (um2)
=====================  ==========  =======  =======  =======  ========  =====  =======  =======  ==============================================
first placement        placement   -24.7    -394.8   n/a      n/a       n/a    144.8    22,348   First placement of the full RTL
three lanes            placement   +5.8     0.0      n/a      n/a       n/a    112.7    17,477   Lane count from the first synthesis
four-lane back end     GDS         +16.8    0        +4.4     0         0      164.3    n/a      First back end on the four-lane placement
three-lane back end    GDS         +20.1    0        +2.9     0         0      123.7    18,746   Back end on the three-lane placement
M8 straps at 7.2 um    GDS         +19.1    0        +2.0     0         0      123.2    n/a      Whole sign-off runs
final power grid       GDS         +33.4    0        +4.9     0         0      122.9    18,800   Back end on the three-lane placement
array names, 5 cuts    GDS         +22.4    0        +6.5     0         0      124.1    18,826   Whole sign-off runs
closing, 6 cuts        GDS         +20.1    0        +5.8     0         0      124.6    18,775   Whole sign-off runs
1.1, first build       GDS         +18.9    0        +6.2     0         0      118.1    18,165   Area and power recovery
1.1, fill allowance    GDS         +20.9    0        +6.2     0         0      118.1    n/a      Area and power recovery
release 1.1            GDS         +20.8    0        +8.4     0         0      118.3    18,183   Area and power recovery
release 1.2, 1st loop  GDS         +20.8    0        +8.4     0         0      118.7    n/a      Release 1.2: the status loop by ECO
release 1.2 (ECO)      GDS         +20.8    0        +8.4     0         0      118.7    18,232   Release 1.2: the status loop by ECO
CE4, first build       placement   -47.3    -216.9   n/a      n/a       n/a    145.1    22,333   Eldfell-CE4: first pass to GDS
CE4, first build       GDS         +20.9    0        +6.2     0         0      152.4    n/a      Eldfell-CE4: first pass to GDS
CE4, second build      placement   -33.9    -547.6   n/a      n/a       n/a    148.6    22,673   Eldfell-CE4: first pass to GDS
CE4, second build      GDS         +20.2    0        +6.3     0         0      154.3    n/a      Eldfell-CE4: first pass to GDS
repairs, three lanes   placement   -28.5    -54.9    n/a      n/a       n/a    112.5    17,448   Repairs at a core clock stop and in a core reset
repairs, three lanes   GDS         +20.8    0        +6.2     0         0      119.0    18,349   Repairs at a core clock stop and in a core reset
repairs, four lanes    placement   -67.0    -1303.2  n/a      n/a       n/a    143.8    22,204   Repairs at a core clock stop and in a core reset
repairs, four lanes    GDS         +8.4     0        +6.3     0         0      149.4    23,009   Repairs at a core clock stop and in a core reset
release pair, three    placement   -24.5    -148.9   n/a      n/a       n/a    111.7    17,365   Release of two banks in consecutive accesses
release pair, three    GDS         +20.9    0        +6.3     0         0      118.0    n/a      Release of two banks in consecutive accesses
release pair, four     placement   -19.1    -29.4    n/a      n/a       n/a    144.3    22,256   Release of two banks in consecutive accesses
release pair, four     GDS         +16.2    0        +7.2     0         0      150.2    n/a      Release of two banks in consecutive accesses
=====================  ==========  =======  =======  =======  ========  =====  =======  =======  ==============================================

Hold is the worst of both modes at the fast corner. Overflow is the global
route's, and DRC counts the router's markers after the detailed route. Cells
and area are standard cells without taps and fill. The four-lane back end's
cell area was not recorded. Sign-off's own figures for the three-lane layout
are in the record Whole sign-off runs and in ``signoff.csv``.
