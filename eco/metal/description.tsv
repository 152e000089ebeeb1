# keighley-trc version 2 on spare cells, by function
# Each row gives one pin of the change and its net, with the synthesized netlist's names. A spare is
# written KIND:LABEL, with @REGISTER on its first row: it is taken from the nearest cluster to that
# register whose spare of the kind is still free. An existing net is written NET@INSTANCE:PIN, the
# segment of the synthesized net NET that reaches that pin in the layout. A spare flop goes into the
# chain in front of a register, taking scan_enable@REGISTER on SCE and scan_data@REGISTER on SCD. A pin
# of an existing gate is written =NET, the input that takes the synthesized net NET in the layout, since
# the repairs may swap a gate's equal inputs.
# Nets named metal_* are new. eco/metal/make_table.py writes the table from these rows.

# WRAPPED copy on a clk_cfg leaf, loaded every cycle, never cleared
flop:wrapped_copy@u_regs.g_wide[14].word_q[17]$_DFF_P_  D      _4175_@u_buffer.status_wrapped$_DFF_P_:Q
flop:wrapped_copy                         Q      metal_wrapped_copy
flop:wrapped_copy                         SCE    scan_enable@u_regs.g_wide[14].word_q[17]$_DFF_P_
flop:wrapped_copy                         SCD    scan_data@u_regs.g_wide[14].word_q[17]$_DFF_P_
u_regs.g_wide[14].word_q[17]$_DFF_P_      SCD    metal_wrapped_copy

# Wrap event, WRAPPED rising while STOP_WHEN_FULL is 0
nor2:wrap_old@u_buffer.status_wrapped$_DFF_P_  A  _4168_@u_regs.cfg_stop_when_full$_DFFE_PP_:Q
nor2:wrap_old                             B      metal_wrapped_copy
nor2:wrap_old                             Y      metal_wrap_old_n
and2:wrap_event@u_buffer.status_wrapped$_DFF_P_  A  _4175_@u_buffer.status_wrapped$_DFF_P_:Q
and2:wrap_event                           B      metal_wrap_old_n
and2:wrap_event                           X      metal_wrap_event

# IRQ_STATUS[4], set by the event, held until a write of 1 to IRQ_STATUS, cleared in reset
or2:status_keep@u_regs.irq_status_q[0]$_DFF_P_  A  u_regs._0093_@u_regs._0842_:X
or2:status_keep                           B      u_regs._0128_@u_regs._0877_:Y
or2:status_keep                           X      metal_wrap_keep
and2:status_held@u_regs.irq_status_q[0]$_DFF_P_  A  metal_irq_status
and2:status_held                          B      metal_wrap_keep
and2:status_held                          X      metal_wrap_held
nor2:status_set@u_regs.irq_status_q[0]$_DFF_P_  A  metal_wrap_held
nor2:status_set                           B      metal_wrap_event
nor2:status_set                           Y      metal_wrap_next_n
nor2:status_reset@u_regs.irq$_DFF_P_  A  metal_wrap_next_n
nor2:status_reset                         B      _4388_@u_regs._0842_:A
nor2:status_reset                         Y      metal_irq_status_next
flop:irq_status@u_regs.g_wide[4].word_q[16]$_DFF_P_  D  metal_irq_status_next
flop:irq_status                           Q      metal_irq_status
flop:irq_status                           SCE    scan_enable@u_regs.g_wide[4].word_q[16]$_DFF_P_
flop:irq_status                           SCD    scan_data@u_regs.g_wide[4].word_q[16]$_DFF_P_
u_regs.g_wide[4].word_q[16]$_DFF_P_       SCD    metal_irq_status

# IRQ_ENABLE[4], loaded by a write to IRQ_ENABLE, cleared in reset
mux2:enable_load@u_regs.g_wide[8].word_q[13]$_DFF_P_  A0  u_regs._0094_@u_regs._0865_:A2
mux2:enable_load                          A1     metal_irq_enable
mux2:enable_load                          S      u_regs._0078_@u_regs._0827_:Y
mux2:enable_load                          X      metal_wrap_enable_raw
and2:enable_reset@u_regs.g_wide[8].word_q[13]$_DFF_P_  A  metal_wrap_enable_raw
and2:enable_reset                         B      _4389_@u_regs.g_wide[30].u_gate._02_:B1
and2:enable_reset                         X      metal_irq_enable_next
flop:irq_enable@u_regs.g_wide[8].word_q[13]$_DFF_P_  D  metal_irq_enable_next
flop:irq_enable                           Q      metal_irq_enable
flop:irq_enable                           SCE    scan_enable@u_regs.g_wide[8].word_q[13]$_DFF_P_
flop:irq_enable                           SCD    scan_data@u_regs.g_wide[8].word_q[13]$_DFF_P_
u_regs.g_wide[8].word_q[13]$_DFF_P_      SCD    metal_irq_enable

# irq, with the wrap interrupt as a fifth cause
and2:irq_pending@u_regs.irq$_DFF_P_  A  metal_irq_status_next
and2:irq_pending                          B      metal_wrap_enable_raw
and2:irq_pending                          X      metal_wrap_pending
or2:irq_join@u_regs.irq$_DFF_P_           A      u_regs._0804_@u_regs.irq$_DFF_P_:D
or2:irq_join                              B      metal_wrap_pending
or2:irq_join                              X      metal_irq_next
u_regs.irq$_DFF_P_                        D      metal_irq_next

# Read data bit 4, IRQ_STATUS[4] or IRQ_ENABLE[4] by address, into the inverted read term
# The enable is selected next to the weak nor2_1 of the IRQ_ENABLE decode, because a long branch would
# load that output past its limit.
mux2:enable_read@u_regs.irq_enable_q[2]$_DFF_P_  A1  metal_irq_enable
mux2:enable_read                          S      _4366_@_5022_:X
mux2:enable_read                          X      metal_enable_read
mux2:wrap_read@u_regs.irq_status_q[0]$_DFF_P_  A0  metal_enable_read
mux2:wrap_read                            A1     metal_irq_status
mux2:wrap_read                            S      _4364_@_5020_:X
mux2:wrap_read                            X      metal_wrap_read
inv:wrap_read_n@u_axi_slave.s_axi_rdata[4]$_DFFE_PP_  A  metal_wrap_read
inv:wrap_read_n                           Y      metal_wrap_read_n
and2:read_bit4@u_axi_slave.s_axi_rdata[4]$_DFFE_PP_  A  u_axi_slave._0531_@u_axi_slave._2292_:Y
and2:read_bit4                            B      metal_wrap_read_n
and2:read_bit4                            X      metal_read_bit4_n
u_axi_slave._2295_       =u_axi_slave._0531_     metal_read_bit4_n

# ID.VERSION 2, bit 8 cleared and bit 9 set when ID is read
# The ID read decode is buffered because it runs a long way to the read data.
buf:id_read@u_regs.irq_enable_q[2]$_DFF_P_  A  _4353_@_5009_:X
buf:id_read                               X      metal_id_read
inv:id_read_n@u_axi_slave.s_axi_rdata[8]$_DFFE_PP_  A  metal_id_read
inv:id_read_n                             Y      metal_id_read_n
and2:read_bit8@u_axi_slave.s_axi_rdata[8]$_DFFE_PP_  A  u_axi_slave._0745_@u_axi_slave._2506_:Y
and2:read_bit8                            B      metal_id_read_n
and2:read_bit8                            X      metal_read_bit8
u_axi_slave._2507_       =u_axi_slave._0745_     metal_read_bit8
or2:read_bit9@u_axi_slave.s_axi_rdata[9]$_DFFE_PP_  A  u_axi_slave._0790_@u_axi_slave._2551_:Y
or2:read_bit9                             B      metal_id_read
or2:read_bit9                             X      metal_read_bit9
u_axi_slave._2552_       =u_axi_slave._0790_     metal_read_bit9
