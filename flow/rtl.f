rtl/common/lnic_pkg.sv
rtl/link/lnic_link_phy_pkg.sv
rtl/link/lnic_link_crc_pkg.sv
rtl/common/lnic_sync_bit.sv
rtl/common/lnic_reset_sync.sv
rtl/common/lnic_reset_stage.sv
rtl/common/lnic_async_fifo.sv
rtl/common/lnic_handshake.sv
rtl/common/lnic_reg_bridge.sv
rtl/top/lnic_clocking.sv
rtl/qm/lnic_secded_encode.sv
rtl/qm/lnic_secded_syndrome.sv
rtl/qm/lnic_secded_correct.sv
rtl/qm/lnic_qm_arbiter.sv
rtl/qm/lnic_qm.sv
rtl/qm/lnic_qm_block.sv
rtl/link/lnic_link_phy.sv
rtl/link/lnic_link_phy_gear_reset.sv
rtl/link/lnic_link_phy_rx.sv
rtl/link/lnic_link_phy_tx.sv
rtl/link/lnic_link_train.sv
rtl/link/lnic_link_rx.sv
rtl/link/lnic_link_tx.sv
rtl/link/lnic_link_layer.sv
rtl/link/lnic_transaction_records.sv
rtl/link/lnic_transaction_layer.sv
rtl/link/lnic_host_link.sv
rtl/dma/lnic_pkt_buffer.sv
rtl/dma/lnic_dma_arbiter.sv
rtl/dma/lnic_dma_read.sv
rtl/dma/lnic_dma_write.sv
rtl/dma/lnic_dma.sv
rtl/sched/lnic_scheduler.sv
rtl/engine/lnic_desc_fetch.sv
rtl/engine/lnic_tx_stream.sv
rtl/engine/lnic_tx_engine.sv
rtl/engine/lnic_rx_toeplitz.sv
rtl/engine/lnic_rx_engine.sv
rtl/engine/lnic_cpl_writer.sv
rtl/engine/lnic_event_writer.sv
rtl/mac/lnic_mac_crc32.sv
rtl/mac/lnic_mac_delay_control.sv
rtl/mac/lnic_mac_tx_core.sv
rtl/mac/lnic_mac_tx.sv
rtl/mac/lnic_mac_rx.sv
rtl/mac/lnic_mac_rx_core.sv
rtl/mac/lnic_rgmii_mac.sv
rtl/mac/lnic_mac_counter_bank.sv
rtl/mac/lnic_mdio.sv
rtl/ptp/lnic_ptp_clock.sv
rtl/ptp/lnic_time_slots.sv
rtl/top/lnic_regs.sv
rtl/top/lnic_group_regs.sv
rtl/top/lnic_top.sv
