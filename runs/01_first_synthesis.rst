First synthesis and the lane count
==================================

Run 1 took the first complete RTL (eight lanes) through ORFS synthesis at the slow corner
(``make synth`` with NUM_LANES = 8, LVT, RVT and SLVT, empty adder map, ``-noabc``, DFFHQx4
barred, hierarchy kept). It decided the lane count.

What the tool reported
----------------------

::

       78085 1.96E+04 pseq
        3222  389.373 ro_lane$pseq.gen_lane[0].u_lane
        6130  729.904 frame_rf$pseq.u_frame_rf
        5658  641.024 reg_bus$pseq.u_reg_bus
        2289  305.801 seq_channel$pseq.gen_ch[1].u_channel
        1159   176.01 env_channel$pseq.gen_ch[1].u_env
     Chip area for top module '\pseq': 19607.646820
       of which used for sequential elements: 3312.284400 (16.89%)

The netlist held 11,359 flip-flops, against the plan's estimate of about 8,000, and a lane came
to 3,222 cells against the plan's 1,100 to 1,500. Without the lanes the block alone is about
52,300 cells, which is already above the 50,000 placed cells of the estimate.

Diagnosis
---------

The plan's sizing rule sets NUM_LANES, within 4 to 8, so that the synthesized count plus the
allowance of 7,000 cells for repair, clock-tree and hold buffers comes nearest 50,000 placed
cells. Every lane count misses it, and four misses it least.

Fix
---

NUM_LANES is 4. The built lanes are split over the two feedlines (lanes 0 and 1 on feedline 0,
lanes 4 and 5 on feedline 1), so that both weight stores keep serving. The specification says
what a lane that is not built shows at the ports and registers.

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - synthesized cells
     - with the allowance
   * - 8 (run 1)
     - 78,085
     - about 85,000
   * - 4 (run 2, RTL with the first timing fixes)
     - 66,141
     - about 73,000

The count at four lanes is still about 23,000 cells above the estimate. That is listed as open
in the README, with the measured placed count, and the outline is set from the measured count.
