# ======================================================================
# sent_list_bad.sby  sent lists with late return frees
# ======================================================================

[options]
mode prove
timeout 900
vcd_sim on

[engines]
abc pdr

[script]
read_slang --top sent_list_bad link_macro_stub.sv rse_sram_link.sv rse_buffer_manager.sv rse_segmenter.sv sent_list_bad.sv
prep -top sent_list_bad

[files]
../../../formal/link_macro_stub.sv
sent_list_bad.sv
../../../rtl/rse_sram_link.sv
../../../rtl/rse_buffer_manager.sv
../../../rtl/rse_segmenter.sv
