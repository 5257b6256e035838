R13 worst paths
===============

The worst setup path at the slow corner and the worst hold path at the fast corner of each
mode, from sign-off's reports of run R13 (commit fe5710b), with the path's cells left out.

func, setup at slow_1p08V_125C
------------------------------

.. code-block:: text

   Startpoint: u_core.u_record_fifo.full_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_core.u_framer.out_word[19]_reg
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   ...
                                          10.9941   data required time
   -------------------------------------------------------------------------------------
                                          10.9941   data required time
                                         -10.6815   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3126   slack (MET)

func, hold at fast_1p32V_m40C
-----------------------------

.. code-block:: text

   Startpoint: link_clk (clock source 'link_clk')
   Endpoint: link_out_data[11] (output port clocked by link_out_clk)
   Path Group: link_out_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   ...
                                           2.3616   data required time
   -------------------------------------------------------------------------------------
                                           2.3616   data required time
                                          -2.4093   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0477   slack (MET)

shift, setup at slow_1p08V_125C
-------------------------------

.. code-block:: text

   Startpoint: u_core.u_tap_controller.tdo_reg
               (rising edge-triggered flip-flop clocked by tck')
   Endpoint: tdo (output port clocked by tck)
   Path Group: tck
   Path Type: max
   ...
                                          57.0000   data required time
   -------------------------------------------------------------------------------------
                                          57.0000   data required time
                                         -56.2936   data arrival time
   -------------------------------------------------------------------------------------
                                           0.7064   slack (MET)

shift, hold at fast_1p32V_m40C
------------------------------

.. code-block:: text

   Startpoint: u_core.u_column_packer.gen_slot[5].slot_data[43]_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_lockup_2_0 (negative level-sensitive latch clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   ...
                                           1.5419   data required time
   -------------------------------------------------------------------------------------
                                           1.5419   data required time
                                          -1.6540   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1120   slack (MET)

capture, setup at slow_1p08V_125C
---------------------------------

.. code-block:: text

   Startpoint: u_core.u_record_fifo.full_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_core.u_framer.out_word[19]_reg
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   ...
                                          10.9941   data required time
   -------------------------------------------------------------------------------------
                                          10.9941   data required time
                                         -10.6815   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3126   slack (MET)

capture, hold at fast_1p32V_m40C
--------------------------------

.. code-block:: text

   Startpoint: u_core.u_column_packer.gen_slot[5].slot_data[43]_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_lockup_2_0 (negative level-sensitive latch clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   ...
                                           1.5419   data required time
   -------------------------------------------------------------------------------------
                                           1.5419   data required time
                                          -1.6539   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1120   slack (MET)

bist, setup at slow_1p08V_125C
------------------------------

.. code-block:: text

   Startpoint: u_core.u_record_fifo.full_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_core.u_framer.out_word[19]_reg
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   ...
                                          10.9941   data required time
   -------------------------------------------------------------------------------------
                                          10.9941   data required time
                                         -10.6815   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3126   slack (MET)

bist, hold at fast_1p32V_m40C
-----------------------------

.. code-block:: text

   Startpoint: link_clk (clock source 'link_clk')
   Endpoint: link_out_data[11] (output port clocked by link_out_clk)
   Path Group: link_out_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   ...
                                           2.3616   data required time
   -------------------------------------------------------------------------------------
                                           2.3616   data required time
                                          -2.4093   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0477   slack (MET)

