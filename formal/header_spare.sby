# ======================================================================
# header_spare.sby  spare flag clear at a continued header
# ======================================================================

[options]
mode prove
timeout 900

[engines]
abc pdr

[script]
read_slang --top header_spare rse_extractor.sv header_spare.sv
prep -top header_spare
# The extractor's own check of the crossbar's ready needs the crossbar.
chformal -remove t:$check a:src=*rse_extractor.sv* %i

[files]
header_spare.sv
../rtl/rse_extractor.sv
