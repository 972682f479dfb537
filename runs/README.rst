Runs
====

The table lists every run of the flow that decided something. Figures come
from the run named in the first column, at the slow corner (ss_100C_1v60,
maximum RC) unless the column says otherwise. Records of the runs that
decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func_hi (ns)
     - TNS func_hi (ns)
     - WNS func_lo (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-taps4
     - 52fe485
     - synthesis
     - -0.42 (estimate)
     -
     -
     -
     -
     -
     - 27,968
     - 2,577,353
   * - synth-taps6
     - (this commit)
     - synthesis
     - -0.38 (estimate)
     -
     -
     -
     -
     -
     - 34,070
     - 2,634,679
