Runs
====

One row for each run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty
unless a column says otherwise. Placement figures use ideal clocks and
estimated wires. Cells are those of synthesis; the placed cell area
includes scan flops, ties and repair buffers. The loop is the integration loop (the 16 ``height``
registers of ``u_integrator``). A dash is a figure the stage does not have.

===  =======  ===============  ======  ======  ========  ========  =====  ==========  ==========  ========================
run  commit   stage reached    WNS ns  TNS ns  hold ns   overflow  DRC    cells       cell um2    loop slack ns
===  =======  ===============  ======  ======  ========  ========  =====  ==========  ==========  ========================
001  146c6b3  synthesis        -1.56   -82.7   --        --        --     32,219      496,047     (by fan-out estimate)
002  146c6b3  placement        +0.97   0.00    --        --        --     32,219      596,800     +1.47
===  =======  ===============  ======  ======  ========  ========  =====  ==========  ==========  ========================

Records
-------

* ``001-synthesis.rst``: first synthesis, cell count by unit, and the seed
  table size.
* ``002-placement.rst``: first placement on the designed floorplan.
