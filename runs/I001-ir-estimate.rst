I001: static IR drop estimate on the trial placement
====================================================

The drop was estimated on the placed database of P001 with OpenROAD's own analysis (``BUILD_DIR=build/ptm IR_STAGE=3_place IR_OUT=DIR FLOW_SDC=constraints/ptm_flow.sdc openroad -exit -no_init -threads 2 scripts/ir_estimate.tcl``). The estimate takes the typical corner at 0.7 V, a flat toggle rate of 20% on every cell, 3.5 mW on each of the 18 macros, and the supply fed through 16 um bumps on a 40 um pitch over the M9 straps, as the integration notes assume. M8 and M9 get the extraction rules' resistance, which the platform leaves out.

::

    Total power      : 1.05e-01 W
    Net VDD   Worstcase IR drop: 8.18e-03 V   Percentage drop  : 1.17 %
    Net VSS   Worstcase IR drop: 8.40e-03 V   Percentage drop  : 1.20 %

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - limit
   * - VDD
     - 1.17% (estimate)
     - 3%
   * - VSS
     - 1.20% (estimate)
     - 3%

This is an estimate and not the sign-off figure. The cell power rests on an assumed activity, not on the workload run, and the SRAM power on the specification's 3.5 mW, not on the macro's typical-only model. Sign-off's ir check, with the workload's activity and its own resistances, follows at the first full pass.
