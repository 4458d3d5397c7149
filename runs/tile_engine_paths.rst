Tile: engine paths over the placement target
============================================

The second version of the Kalman engine (commit e826d74) drives each multiplier group's operand
selects from a phase register of its own. With it the tile's synthesis estimate missed the clock by
89 ps instead of 53, and placement ended at -64.8 ps, over the target of -37 ps (5% of the period).
The run decided that the long paths go back to the engine's RTL rather than to the flow.

Every one of the 1,041 failing endpoints at placement lies in ``u_kalman``. The worst paths run from
an operand register through the phase-selected operand mux into a multiplier's partial product, and
from the phi residuals through their scaling into ``out_residuals``, 19 to 27 cells deep:

::

    -64.8  depth 20  u_kalman.phi_residual[2][12] -> u_kalman.out_residuals[35]
    -63.9  depth 22  u_kalman.phi_innovation[0][1] -> u_kalman.g_solve[0].u_multiplier.low[19]
    -60.1  depth 23  u_kalman.layer_w[4][2] -> u_kalman.g_phi_residual[0].u_curvature.low[13]
    -54.5  depth 23  u_kalman.r_phase[0] -> u_kalman.g_phi_residual[0].u_slope.high[22]
    -54.0  depth 26  u_kalman.g_solve[2].u_multiplier.low[0] -> u_kalman.phi_adjugate[1][26]

The clock tree stage's repair closes them all, so the routed tile still meets timing, with less in
hand than before:

========================= ================= =================
stage                     5ee466d           e826d74
========================= ================= =================
synthesis estimate        -53               -89
placement WNS / TNS       -19.5 / -120.5    -64.8 / -29,307
clock tree WNS            4.1               2.5
routed WNS, hold          24.8, 12.3        11.1, 12.9
routed cells, utilization 82,193, 74%       79,400, 72%
router violations         0                 0
========================= ================= =================

The paths, with their start and end registers and depths, went to the engine's owner with two ways
to shorten them: register the selected operand, or cut the product into narrower slices. The flow
was left as it is: its placement runs no setup repair, and the figure at placement is the one that
shows what the RTL asks of the layout.
