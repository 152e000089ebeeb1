05: timing of the 80 MHz database at 12.02 ns
=============================================

Before any ECO round, the routed database of run 04 was timed at the 83.2 MHz clocks:
``signoff run --only slack`` with a scratch copy of ``signoff/keighley_trc.toml`` whose two
modes set ``vars = { CLK_CORE_PERIOD = "12.02" }``, so that ``clk_cfg`` is 24.04 ns. The
setup uncertainty stays at the specification's 0.375 and 0.75 ns.

.. code-block:: text

   setup/func/ss_100C_1v60 1.3872 ns (at least 0), g_counter[3].u_counter.remaining_q[0]$_DFFE_PP_/Q
       to g_counter[3].u_counter.remaining_q[31]$_DFFE_PP_/D
   hold/func/ss_100C_1v60 0.32513 ns (at least 0), core_obs[36] to u_capture.obs_encoder_q[36]$_DFF_P_/D
   hold/func/ff_n40C_1v95 0.10346 ns (at least 0), core_obs[36] to u_capture.obs_encoder_q[36]$_DFF_P_/D
   figures: period_ns=12.02 setup_slack_ns=1.3872 hold_slack_ns=0.10346

The unchanged database meets 12.02 ns at every corner, with 1.39 ns of setup slack at the
slow corner on an event counter's carry chain. The ECO therefore needs no timing repair on
these figures. Its own sign-off configuration, with the ``[frozen]`` table, the comparison of
macro places and supply wiring, and the record of each round, is not built yet, so the
83.2 MHz revision is not signed off. Only slack was judged in this run.
