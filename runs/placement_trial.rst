First placement of the full design
==================================

The first run of the flow took the full-size RTL of commit 60ffd1f through
synthesis, floorplan, scan replacement, power grid, global placement, scan
stitching and detailed placement on the nominal outline.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2390.400 1602.720 ) um
   [INFO IFP-0104] Effective utilization:                0.458
   [INFO GPL-1002] Placed Cell Area            587886.6410
   chain 0 clock core_clk length   659 ...
   chain 7 clock cfg_clk  length    92 ...

Timing at the slow corner in ``func``, with placement parasitics, ideal
clocks, scan flops, clock gates, 5% derates and the locked uncertainty:

.. code-block:: text

   worst slack max 0.39
   worst slack min -0.70
   tns max 0.00
   u_decision_store.history_s1[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.34    6.95    0.39 (MET)
   u_coef_store.g_bank[3].u_ram.u_macro/A_DIN[23] (RM_IHPSG13_2P_512x32_c2_bm_bist)    0.99    0.29   -0.70 (VIOLATED)

The worst setup paths are the SRAM read paths into the capture flops beside
each macro. Their access time of 6.56 ns takes most of the period, as the plan
expected, and the macro clock lead of the clock tree is what pays for them.
Every datapath stage has more than 2 ns to spare, so no RTL change was needed
for the placed target of -0.40 ns. The hold misses are the port-A inputs of
the macros, which need about 1.0 ns of hold at the slow corner and get it only
from the macro clock lead that the clock tree builds. With ideal clocks they
are expected.

Placement inserted 4,076 ``sg13g2_tiehi`` and 1,446 ``sg13g2_tielo`` cells,
mostly for the reset pins of flops without a reset and for the macros' BIST and
mask inputs. They are counted in the placed cell area but not in the synthesis
counts.
