# connections of release 4.1's metal-only ECO (revision 3: IRQ_STATUS[1] overrun,
# IRQ_ENABLE[1] and ID revision 3), on release 4.0's routed database; each pin is
# cut from its net (a spare's tie net or, for a register's D or SCD, its old net)
# and joined to the net named, which is made if the database lacks it
instance	pin	net	function
spare_101_nand2_0	A	_002014_	clear of bit 1: write access
spare_101_nand2_0	B	net32468	clear of bit 1: reg_wdata[1]
spare_101_nand2_0	Y	eco3_clear1_n	~(write & reg_wdata[1])
spare_101_nor2_0	A	eco3_clear1_n	clear of bit 1
spare_101_nor2_0	B	_001913_	clear of bit 1: IRQ_STATUS not addressed
spare_101_nor2_0	Y	eco3_overrun_clear	write of 1 to IRQ_STATUS[1]
spare_101_nor2_1	A	eco3_overrun_n	overrun held
spare_101_nor2_1	B	eco3_overrun_clear	overrun held
spare_101_nor2_1	Y	eco3_overrun_hold	overrun & ~clear
spare_101_inv_0	A	_025450_	~(write of 1 to IRQ_STATUS[0])
spare_101_inv_0	Y	eco3_status_clear	write of 1 to IRQ_STATUS[0]
spare_101_inv_1	A	eco3_overrun_next_n	overrun next
spare_101_inv_1	Y	eco3_overrun_next	overrun next
spare_101_nand2_1	A	eco3_enable_load_n	overrun enable next
spare_101_nand2_1	B	eco3_enable_hold_n	overrun enable next
spare_101_nand2_1	Y	eco3_overrun_enable_next	overrun enable next
spare_101_aoi_0	A1	eco3_overrun_enable_next	done_irq next: overrun term
spare_101_aoi_0	A2	eco3_overrun_next	done_irq next: overrun term
spare_101_aoi_0	B1	_025531_	done_irq next: status term of revision 2
spare_101_aoi_0	Y	eco3_done_next_n	~done_irq next
spare_101_xor_0	A	_001937_	read data bit 1 of revision 2
spare_101_xor_0	B	eco3_read1_extra	read data bit 1 of IRQ_STATUS and IRQ_ENABLE
spare_101_xor_0	X	eco3_rdata1_next	read data bit 1
spare_101_mux_0	A0	eco3_overrun_next	scan multiplexer: function
spare_101_mux_0	A1	u_regs.u_cfg_send.xfer_data[18]	scan multiplexer: chain 7 scan input
spare_101_mux_0	S	scan_en_c0_l1_5_out	scan multiplexer: scan_en
spare_101_mux_0	X	eco3_overrun_d	overrun D
spare_101_dff_0	D	eco3_overrun_d	overrun register
spare_101_dff_0	CLK	clknet_leaf_3_ctrl_clk	overrun register: ctrl_clk leaf of irq_status
spare_101_dff_0	RESET_B	net9463	overrun register: control reset
spare_101_dff_0	Q	eco3_overrun	IRQ_STATUS[1]
spare_101_dff_0	Q_N	eco3_overrun_n	~IRQ_STATUS[1]
spare_92_nand2_0	A	_025447_	overrun enable load: write to IRQ_ENABLE
spare_92_nand2_0	B	net32468	overrun enable load: reg_wdata[1]
spare_92_nand2_0	Y	eco3_enable_load_n	~(write to IRQ_ENABLE & reg_wdata[1])
spare_92_nand2_1	A	_025446_	overrun enable hold: no write to IRQ_ENABLE
spare_92_nand2_1	B	eco3_overrun_enable	overrun enable hold
spare_92_nand2_1	Y	eco3_enable_hold_n	~(no write & IRQ_ENABLE[1])
spare_92_nor2_0	A	_001913_	read of IRQ_STATUS[1]
spare_92_nor2_0	B	eco3_overrun_n	read of IRQ_STATUS[1]
spare_92_nor2_0	Y	eco3_read1_overrun	IRQ_STATUS addressed & overrun
spare_92_aoi_0	A1	_001915_	read of IRQ_ENABLE[1]: IRQ_ENABLE addressed
spare_92_aoi_0	A2	eco3_overrun_enable	read of IRQ_ENABLE[1]
spare_92_aoi_0	B1	eco3_read1_overrun	read of IRQ_STATUS[1]
spare_92_aoi_0	Y	eco3_read1_bits_n	~(bit 1 of IRQ_STATUS or IRQ_ENABLE)
spare_92_nor2_1	A	_001901_	~read access
spare_92_nor2_1	B	eco3_read1_bits_n	read of bit 1
spare_92_nor2_1	Y	eco3_read1_extra	read access & bit 1 of IRQ_STATUS or IRQ_ENABLE
spare_92_inv_0	A	eco3_done_next_n	done_irq next
spare_92_inv_0	Y	eco3_done_next	done_irq next
spare_92_inv_1	A	_001938_	~(read access to words 0 to 3)
spare_92_inv_1	Y	eco3_read_low_words	read access to words 0 to 3
spare_92_mux_0	A0	eco3_overrun_enable_next	scan multiplexer: function
spare_92_mux_0	A1	eco3_overrun	scan multiplexer: chain 7 after the overrun register
spare_92_mux_0	S	scan_en_c0_l0_43_out	scan multiplexer: scan_en
spare_92_mux_0	X	eco3_overrun_enable_d	overrun enable D
spare_92_dff_0	D	eco3_overrun_enable_d	overrun enable register
spare_92_dff_0	CLK	clknet_leaf_17_ctrl_clk	overrun enable register: ctrl_clk leaf
spare_92_dff_0	RESET_B	net9468	overrun enable register: control reset
spare_92_dff_0	Q	eco3_overrun_enable	IRQ_ENABLE[1]
spare_102_nand2_0	A	_016061_	overrun set: status taken (the copy beside the status receiver)
spare_102_nand2_0	B	u_regs.irq_status	overrun set: IRQ_STATUS[0]
spare_102_nand2_0	Y	eco3_take_set_n	~(status taken & IRQ_STATUS[0])
spare_102_nor2_0	A	eco3_take_set_n	overrun set
spare_102_nor2_0	B	eco3_status_clear	overrun set: not in the cycle of a clear of bit 0
spare_102_nor2_0	Y	eco3_overrun_set	overrun set
spare_102_nor2_1	A	eco3_overrun_set	overrun next
spare_102_nor2_1	B	eco3_overrun_hold	overrun next
spare_102_nor2_1	Y	eco3_overrun_next_n	~overrun next
spare_102_mux_0	A0	_001954_	read data bit 8 of revision 2
spare_102_mux_0	A1	eco3_read_low_words	ID[8] of revision 3
spare_102_mux_0	S	_001902_	reg_addr[3:2] = 0
spare_102_mux_0	X	eco3_rdata8_next	read data bit 8
u_regs.done_irq$_DFF_PP0_	D	eco3_done_next	done_irq register
u_regs.reg_rdata[1]$_DFF_PP0_	D	eco3_rdata1_next	read data register bit 1
u_regs.reg_rdata[8]$_DFF_PP0_	D	eco3_rdata8_next	read data register bit 8
u_regs.irq_status$_DFF_PP0_	SCD	eco3_overrun_enable	chain 7: the two new registers before irq_status
