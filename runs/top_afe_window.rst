AFE output window (top-13 to top-16)
====================================

top-11 missed the AFE budgets at both ends of the window:

::

   fail output_setup/func_a/slow: -0.097 ns on afe_gain[0] and [1]
   fail output_hold/func_a/fast: -0.020 ns on afe_dac[7] (-0.059 ns in shift)

Cause
-----

``afe_gain[0]``'s register sat far from its pin, on a quarter branch 0.3 ns
after the mean: its path was clock to output 0.34 ns, a hold delay cell
0.62 ns, a buffer driving 244 fF of wire 0.60 ns and the port buffer 0.49
ns. ``afe_dac[7]``'s register, on another quarter, drove 199 fF to its pin
and arrived 0.02 ns early at fast. The 21 outputs had no common clock or
placement, so the repairs worked each end of the window on different
registers.

Fix
---

The specification, section *AFE window*, derives the window from the locked
budgets. Each output register and its drivers now move under their pin
after global placement (``afe_registers.tcl``), and the 21 output registers
hang on one branch of the trunk (``clk_core_afe``) that the balance step sets
0.2 ns after the core target. The input registers also sit at their pins,
on the ordinary tree.

Result
------

Worst slack on the AFE ports in the sign-off run of top-16 (chan-8 views),
over all 21 outputs and 34 inputs. The figures come from sign-off's
``sta.tsv`` for each mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Outputs, setup
     - Outputs, hold
     - Inputs, setup
     - Inputs, hold
   * - ``func_a`` slow
     - +0.352
     - +0.813
     - +0.627
     - +0.352
   * - ``func_a`` typical
     - +1.039
     - +0.316
     - +1.279
     - +0.183
   * - ``func_a`` fast
     - +1.397
     - +0.056
     - +1.642
     - +0.096
   * - ``func_b`` slow
     - +0.639
     - +0.813
     - +0.909
     - +0.347
   * - ``func_b`` typical
     - +1.327
     - +0.316
     - +1.563
     - +0.180
   * - ``func_b`` fast
     - +1.684
     - +0.056
     - +1.927
     - +0.094
   * - ``shift`` slow
     - +21.113
     - +0.834
     - +21.099
     - +0.298
   * - ``shift`` typical
     - +21.806
     - +0.331
     - +21.757
     - +0.146
   * - ``shift`` fast
     - +22.167
     - +0.068
     - +22.123
     - +0.069

top-17, the signed-off run, keeps the window: outputs +0.398 ns of setup
in ``func_a`` at slow and +0.084 ns of hold at fast (+0.074 ns in
``shift``), inputs +0.468 ns of setup and +0.181 ns of hold at worst.

Against top-11 the outputs gained 0.45 ns of setup in ``func_a`` and 0.08
ns of hold at fast (0.13 ns in shift). The flow's hold repair still puts a
delay cell ahead of the port buffer (``afe_dac[9]`` got a
``sg13g2_dlygate4sd3_1`` in top-13), as the derivation expects. Hold at fast is the
narrow side, 0.056 ns. Not checked: the AFE's own input timing beyond the
budgets, which the requirement states.
