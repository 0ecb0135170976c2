# every unit alone, a third faster than its clock
OOC_DIR := $(BUILD)/ooc
FFT_FILES := rtl/fft_butterfly.v rtl/fft_delay.v rtl/fft_twiddle.v rtl/fft_twiddle_rom.v rtl/dsp_mult18.v

OOC_UNITS := fft_dif_r22 ifft_dit_r22 mode_correlator noise_estimator sample_aligner \
	channel_conditioner overlap_scheduler event_arbiter zero_crossing report_framer \
	register_file async_fifo mac_tx adc_deserializer

OOC_FREQ_mac_tx := 167
OOC_FREQ_adc_deserializer := 22
OOC_FREQ_async_fifo := 133

OOC_FILES_fft_dif_r22 := rtl/fft_dif_r22.v $(FFT_FILES)
OOC_FILES_ifft_dit_r22 := rtl/ifft_dit_r22.v $(FFT_FILES)
OOC_FILES_mode_correlator := rtl/mode_correlator.v $(wildcard rtl/correlator_*.v) rtl/ifft_dit_r22.v $(FFT_FILES)
OOC_FILES_noise_estimator := $(wildcard rtl/noise_*.v) rtl/dsp_mult18.v
OOC_FILES_sample_aligner := rtl/sample_aligner.v rtl/sync_bits.v
OOC_FILES_channel_conditioner := rtl/channel_conditioner.v
OOC_FILES_overlap_scheduler := rtl/overlap_scheduler.v rtl/dsp_mult18.v
OOC_FILES_event_arbiter := rtl/event_arbiter.v
OOC_FILES_zero_crossing := rtl/zero_crossing.v rtl/sync_bits.v
OOC_FILES_report_framer := rtl/report_framer.v
OOC_FILES_register_file := rtl/register_file.v
OOC_FILES_async_fifo := rtl/async_fifo.v rtl/sync_bits.v rtl/reset_sync.v
OOC_FILES_mac_tx := rtl/mac_tx.v rtl/crc32.v
OOC_FILES_adc_deserializer := rtl/adc_deserializer.v

.PHONY: ooc

$(OOC_DIR)/%.report.json: FORCE
	flow/ooc.sh $* $(or $(OOC_FREQ_$*),133) $(OOC_DIR) $(OOC_FILES_$*)

ooc:
	rm -f $(OOC_DIR)/*.report.json
	$(MAKE) --no-print-directory -k -j 6 $(foreach u,$(OOC_UNITS),$(OOC_DIR)/$(u).report.json); \
	status=0; $(PYTHON) flow/ooc_summary.py $(OOC_DIR) $(foreach u,$(OOC_UNITS),$(u):$(or $(OOC_FREQ_$(u)),133)) \
	    > $(OOC_DIR)/summary.md || status=$$?; cat $(OOC_DIR)/summary.md; exit $$status
