# Design sources, synthesis and simulation order does not matter
+incdir+rtl/walk
+incdir+rtl/track
rtl/common/crc32.v
rtl/common/domain_reset.v
rtl/common/event_merge.v
rtl/common/fwft_stage.v
rtl/common/gray_count_sync.v
rtl/common/gray_counter.v
rtl/common/gray_step_check.v
rtl/common/gtime_counter.v
rtl/common/reset_sync.v
rtl/common/sync_bit.v
rtl/common/sync_fifo.v
rtl/common/credit_link.v
rtl/common/relay_pipe.v
rtl/common/xfifo.v
rtl/egress/egress_merge.v
rtl/egress/release_context.v
rtl/host/host_block.v
rtl/host/mdio_master.v
rtl/host/regs.v
rtl/host/spi_target.v
rtl/host/stats.v
rtl/io/clock_gen.v
rtl/io/reset_ctrl.v
rtl/io/rgmii_rx.v
rtl/io/rgmii_tx.v
rtl/io/rx_watchdog.v
rtl/mac/gw_port.v
rtl/mac/mac_rx.v
rtl/mac/mac_tx.v
rtl/mac/net_port.v
rtl/mac/return_check.v
rtl/screen_core.v
rtl/screen_top.v
rtl/sram/secded72.v
rtl/sram/sram_arbiter.v
rtl/sram/pair_sram_port.v
rtl/sram/sram_ctrl.v
rtl/sram/sram_phy.v
rtl/sram/sram_subsystem.v
rtl/track/egress_credit.v
rtl/track/hole_update.v
rtl/track/key_hash.v
rtl/track/resume_walk.v
rtl/track/ring_alloc.v
rtl/track/source_budget.v
rtl/track/tracker.v
rtl/walk/frag_buffer.v
rtl/walk/token_bucket.v
rtl/walk/walker.v
rtl/index/dgram_index.v
rtl/index/index_link.v
