R01: first synthesis and the ROI queue depth
============================================

The whole RTL was synthesized flat for the slow corner with the queue at its planned depth
of 32. The count by unit (``build/knifefish/reports/synth_units.txt``) came to 28,526
standard cells without ABC's buffers, against the plan's estimate of about 31,000.

.. code-block:: text

   u_core.u_roi_queue               3646      93987.3
   u_core.u_column_packer           4351      91236.2
   u_core.u_framer                  4055      76611.1
   standard cells                  28526     582259.4

The queue is the only size parameter, and each entry costs about 114 cells, so the whole
accepted range (16 to 40) moves the count by 2,700 cells. Depth 40 comes nearest, and the
rerun at depth 40 counted 29,459 cells, still 1,541 under the estimate. The plan's
estimates for the record path were low (column packer and output FIFO 6,666 against 5,000,
framer 4,021 against 4,500 with its FIFO), and those for the FIFOs and interfaces high.
Nothing was added to reach the estimate.

.. list-table::
   :header-rows: 1

   * - ROI_QUEUE_DEPTH
     - cells
   * - 32
     - 28,526
   * - 40
     - 29,459
