rtl/gray_pkg.sv
rtl/cdc.sv
rtl/link_capture.sv
rtl/crc32_step.sv
rtl/fc_deframer.sv
rtl/link_clock_monitor.sv
rtl/link_stats.sv
rtl/record_fifo.sv
rtl/line_store.sv
rtl/link_path.sv
rtl/line_selector.sv
rtl/frame_lock.sv
rtl/output_formatter.sv
rtl/clock_reset.sv
rtl/spi_port.sv
rtl/reg_bank.sv
rtl/event_log.sv
rtl/link_reset_ctrl.sv
rtl/display_status_tx.sv
rtl/copy_skew_stats.sv
rtl/reg_domain.sv
rtl/vashon_top.sv
