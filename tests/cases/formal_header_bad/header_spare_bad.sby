# ======================================================================
# header_spare_bad.sby  spare flag claimed clear at every header
# ======================================================================

[options]
mode prove
timeout 900
vcd_sim on

[engines]
abc pdr

[script]
read_slang --top header_spare_bad rse_extractor.sv header_spare_bad.sv
prep -top header_spare_bad
# The extractor's own check of the crossbar's ready needs the crossbar.
chformal -remove t:$check a:src=*rse_extractor.sv* %i

[files]
header_spare_bad.sv
../../../rtl/rse_extractor.sv
