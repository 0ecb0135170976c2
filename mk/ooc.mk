# every unit alone, a third faster than its clock
OOC_DIR := $(BUILD)/ooc
OOC_JOBS ?= 6
FFT_FILES := rtl/fft_butterfly.v rtl/fft_delay.v rtl/fft_twiddle.v rtl/fft_twiddle_rom.v rtl/dsp_mult18.v

OOC_UNITS := fft_dif_r22 ifft_dit_r22 mode_correlator noise_estimator sample_aligner \
	channel_conditioner overlap_scheduler impulse_blanker event_arbiter zero_crossing report_framer \
	register_file async_fifo_report async_fifo_response mac_tx adc_deserializer sdram_ring host_receive \
	host_transmit host_link mdio_master adc_spi

OOC_FREQ_mac_tx := 167
OOC_FREQ_adc_deserializer := 22

# a unit on several clocks names a target for each
OOC_FREQ_sdram_ring := clk_dsp:133,clk_sdram:178,clk_tx:167
OOC_FREQ_host_receive := clk_rx:167,clk_dsp:133
OOC_FREQ_host_transmit := 167

# the report and response FIFOs as plc_core builds them, written on clk_dsp, read on clk_tx
OOC_TOP_async_fifo_report := async_fifo
OOC_PARAMS_async_fifo_report := WIDTH=9 ADDR_WIDTH=11 FRAMED=1
OOC_FREQ_async_fifo_report := wr_clk:133,rd_clk:167
OOC_TOP_async_fifo_response := async_fifo
OOC_PARAMS_async_fifo_response := WIDTH=9 ADDR_WIDTH=10 FRAMED=1
OOC_FREQ_async_fifo_response := wr_clk:133,rd_clk:167

OOC_FILES_fft_dif_r22 := rtl/fft_dif_r22.v $(FFT_FILES)
OOC_FILES_ifft_dit_r22 := rtl/ifft_dit_r22.v $(FFT_FILES)
OOC_FILES_mode_correlator := rtl/mode_correlator.v $(wildcard rtl/correlator_*.v) rtl/ifft_dit_r22.v $(FFT_FILES)
OOC_FILES_noise_estimator := $(wildcard rtl/noise_*.v) rtl/dsp_mult18.v
OOC_FILES_sample_aligner := rtl/sample_aligner.v rtl/sync_bits.v
OOC_FILES_channel_conditioner := rtl/channel_conditioner.v
OOC_FILES_overlap_scheduler := rtl/overlap_scheduler.v rtl/impulse_blanker.v rtl/dsp_mult18.v
OOC_FILES_impulse_blanker := rtl/impulse_blanker.v
OOC_FILES_event_arbiter := rtl/event_arbiter.v
OOC_FILES_zero_crossing := rtl/zero_crossing.v rtl/sync_bits.v
OOC_FILES_report_framer := rtl/report_framer.v
OOC_FILES_register_file := rtl/register_file.v
OOC_FILES_async_fifo_report := rtl/async_fifo.v rtl/sync_bits.v rtl/reset_sync.v
OOC_FILES_async_fifo_response := $(OOC_FILES_async_fifo_report)
OOC_FILES_mac_tx := rtl/mac_tx.v rtl/crc32.v
OOC_FILES_adc_deserializer := rtl/adc_deserializer.v
OOC_FILES_sdram_ring := rtl/sdram_ring.v rtl/ring_writer.v rtl/sdram_controller.v rtl/capture_reader.v \
	rtl/ring_status.v rtl/block_fifo.v rtl/handshake_crossing.v rtl/async_fifo.v rtl/sync_bits.v
OOC_FILES_host_receive := rtl/host_receive.v rtl/mac_rx.v rtl/rx_fifo.v rtl/crc32.v
OOC_FILES_host_transmit := rtl/host_transmit.v rtl/mac_tx.v rtl/crc32.v
OOC_FILES_host_link := rtl/host_link.v rtl/register_bridge.v rtl/register_file.v
OOC_FILES_mdio_master := rtl/mdio_master.v
OOC_FILES_adc_spi := rtl/adc_spi.v

.PHONY: ooc ooc-seeds

$(OOC_DIR)/%.report.json: FORCE
	OOC_TOP=$(or $(OOC_TOP_$*),$*) OOC_PARAMS="$(OOC_PARAMS_$*)" \
	    flow/ooc.sh $* $(or $(OOC_FREQ_$*),133) $(OOC_DIR) $(OOC_FILES_$*)

ooc:
	rm -f $(OOC_DIR)/*.report.json
	$(MAKE) --no-print-directory -k -j $(OOC_JOBS) $(foreach u,$(OOC_UNITS),$(OOC_DIR)/$(u).report.json); \
	status=0; $(PYTHON) flow/ooc_summary.py $(OOC_DIR) $(foreach u,$(OOC_UNITS),$(u):$(or $(OOC_FREQ_$(u)),133)) \
	    > $(OOC_DIR)/summary.md || status=$$?; cat $(OOC_DIR)/summary.md; exit $$status

# one unit on seeds 1 to 3 side by side, for example make ooc-seeds OOC_UNIT=overlap_scheduler
OOC_UNIT ?= overlap_scheduler
OOC_SEEDS := 1 2 3

$(OOC_DIR)/seed%/$(OOC_UNIT).report.json: FORCE
	OOC_SEED=$* OOC_TOP=$(or $(OOC_TOP_$(OOC_UNIT)),$(OOC_UNIT)) OOC_PARAMS="$(OOC_PARAMS_$(OOC_UNIT))" \
	    flow/ooc.sh $(OOC_UNIT) $(or $(OOC_FREQ_$(OOC_UNIT)),133) $(OOC_DIR)/seed$* $(OOC_FILES_$(OOC_UNIT))

ooc-seeds:
	rm -f $(foreach s,$(OOC_SEEDS),$(OOC_DIR)/seed$(s)/$(OOC_UNIT).report.json)
	$(MAKE) --no-print-directory -k -j 3 $(foreach s,$(OOC_SEEDS),$(OOC_DIR)/seed$(s)/$(OOC_UNIT).report.json); \
	status=0; for seed in $(OOC_SEEDS); do echo "seed $$seed"; \
	    $(PYTHON) flow/ooc_summary.py $(OOC_DIR)/seed$$seed $(OOC_UNIT):$(or $(OOC_FREQ_$(OOC_UNIT)),133) || status=1; \
	done; exit $$status
