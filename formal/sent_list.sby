# ======================================================================
# sent_list.sby  sent lists never hold two packets
# ======================================================================

[options]
mode prove
timeout 900

[engines]
abc pdr

[script]
read_slang --top sent_list link_macro_stub.sv rse_sram_link.sv rse_buffer_manager.sv rse_segmenter.sv sent_list.sv
prep -top sent_list

[files]
link_macro_stub.sv
sent_list.sv
../rtl/rse_sram_link.sv
../rtl/rse_buffer_manager.sv
../rtl/rse_segmenter.sv
