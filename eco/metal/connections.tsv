# keighley-trc version 2 on spare cells
# Each row puts one pin on a net after the change: instance, pin, net, with the DEF's names. A spare input
# that no row names stays on its cluster's tie cell. Nets named metal_* are new.

# Copy of WRAPPED, on a clk_cfg leaf, loaded every cycle and never cleared
spare_c048_flop                          D      _4175_
spare_c048_flop                          Q      metal_wrapped_copy
spare_c048_flop                          SCE    net467
spare_c048_flop                          SCD    _1089_
u_regs.g_wide\[20\].word_q\[12\]$_DFF_P_ SCD    metal_wrapped_copy

# Wrap event: WRAPPED new in a ring capture
spare_c038_nor2                          A      _4168_
spare_c038_nor2                          B      metal_wrapped_copy
spare_c038_nor2                          Y      metal_wrap_old_n
spare_c028_and2                          A      _4175_
spare_c028_and2                          B      metal_wrap_old_n
spare_c028_and2                          X      metal_wrap_event

# IRQ_STATUS[4]: kept unless a write to IRQ_STATUS clears it, set by the event, cleared in reset
spare_c027_or2                           A      u_regs._0094_
spare_c027_or2                           B      u_regs._0134_
spare_c027_or2                           X      metal_wrap_keep
spare_c027_and2                          A      metal_irq_status
spare_c027_and2                          B      metal_wrap_keep
spare_c027_and2                          X      metal_wrap_held
spare_c027_nor2                          A      metal_wrap_held
spare_c027_nor2                          B      metal_wrap_event
spare_c027_nor2                          Y      metal_wrap_next_n
spare_c028_nor2                          A      metal_wrap_next_n
spare_c028_nor2                          B      net3152
spare_c028_nor2                          Y      metal_irq_status_next
spare_c027_flop                          D      metal_irq_status_next
spare_c027_flop                          Q      metal_irq_status
spare_c027_flop                          SCE    net610
spare_c027_flop                          SCD    _0456_
u_regs.g_wide\[4\].word_q\[16\]$_DFF_P_  SCD    metal_irq_status

# IRQ_ENABLE[4]: loaded by a write to IRQ_ENABLE, cleared in reset
spare_c037_mux2                          A0     net3393
spare_c037_mux2                          A1     metal_irq_enable
spare_c037_mux2                          S      u_regs._0121_
spare_c037_mux2                          X      metal_wrap_enable_raw
spare_c037_and2                          A      metal_wrap_enable_raw
spare_c037_and2                          B      net3161
spare_c037_and2                          X      metal_irq_enable_next
spare_c037_flop                          D      metal_irq_enable_next
spare_c037_flop                          Q      metal_irq_enable
spare_c037_flop                          SCE    net505
spare_c037_flop                          SCD    _1294_
u_regs.g_wide\[29\].word_q\[25\]$_DFF_P_ SCD    metal_irq_enable

# irq: the fifth cause joins the other four
spare_c038_and2                          A      metal_irq_status_next
spare_c038_and2                          B      metal_wrap_enable_raw
spare_c038_and2                          X      metal_wrap_pending
spare_c021_or2                           A      net4581
spare_c021_or2                           B      metal_wrap_pending
spare_c021_or2                           X      metal_irq_next
u_regs.irq$_DFF_P_                       D      metal_irq_next

# Read data bit 4: IRQ_STATUS[4] or IRQ_ENABLE[4] by address, into the inverted read term
# The enable is selected beside the decode's weak driver, which a long branch would load past its limit.
spare_c027_mux2                          A1     metal_irq_enable
spare_c027_mux2                          S      _4368_
spare_c027_mux2                          X      metal_enable_read
spare_c028_mux2                          A0     metal_enable_read
spare_c028_mux2                          A1     metal_irq_status
spare_c028_mux2                          S      _4366_
spare_c028_mux2                          X      metal_wrap_read
spare_c039_inv                           A      metal_wrap_read
spare_c039_inv                           Y      metal_wrap_read_n
spare_c039_and2                          A      u_axi_slave._0524_
spare_c039_and2                          B      metal_wrap_read_n
spare_c039_and2                          X      metal_read_bit4_n
u_axi_slave._2296_                       A3     metal_read_bit4_n

# ID.VERSION 2: bit 8 off and bit 9 on when ID is read, the decode buffered for the long way to the read data
spare_c037_nand2                         A      _4275_
spare_c037_nand2                         B      _4333_
spare_c037_nand2                         Y      metal_id_low_n
spare_c037_nor2                          A      _4319_
spare_c037_nor2                          B      metal_id_low_n
spare_c037_nor2                          Y      metal_id_select
spare_c037_buf                           A      metal_id_select
spare_c037_buf                           X      metal_id_read
spare_c029_inv                           A      metal_id_read
spare_c029_inv                           Y      metal_id_read_n
spare_c029_and2                          A      u_axi_slave._0747_
spare_c029_and2                          B      metal_id_read_n
spare_c029_and2                          X      metal_read_bit8
u_axi_slave._2518_                       A1     metal_read_bit8
spare_c039_or2                           A      u_axi_slave._0793_
spare_c039_or2                           B      metal_id_read
spare_c039_or2                           X      metal_read_bit9
u_axi_slave._2564_                       A1     metal_read_bit9
