Runs
====

Each run that decided something has a short record beside this page. The
table gives the stage that each run reached and its figures. Timing is at the
slow corner (ss, 1.60 V, 100 C) with 5% derates, the SRAMs derated 10%, the
clock uncertainties, scan flops and clock gates. Placed timing uses ideal
clocks. Area is the standard-cell area of the synthesized netlist.

====  ==========================================  ===========  =========  =========  ==========  ========  =====  ============
Run   What changed                                Stage        WNS (ns)   TNS (ns)   Hold (ns)   Overflow  DRC    Area (um2)
====  ==========================================  ===========  =========  =========  ==========  ========  =====  ============
r01   first synthesis, H = 16                     placement    +0.217     0.000      -0.317      n/a       n/a    183,987
r02   H = 24, clock gates open in reset           placement    -0.099     -0.108     -0.295      n/a       n/a    192,878
r03   slice counters stepped by constant adds     placement    -0.039     -0.039     -0.336      n/a       n/a    197,338
====  ==========================================  ===========  =========  =========  ==========  ========  =====  ============

WNS and TNS are for mode func. Hold is the worst of both modes and comes from
the reset removal check at the reset synchronizers in mode shift, which the
clock tree and hold repair have not yet treated. Overflow and DRC are counted
from global and detailed routing, which these runs did not reach.

Records:

* ``r01-first-synthesis.rst``: cells by unit and the choice of HITS_PER_FRAME.
* ``r02-reset-start.rst``: a bench failure at the start of simulation and the
  clock-gate fix, with the placed timing at H = 24.
* ``r03-counter-step.rst``: the worst placed path and its RTL fix.
