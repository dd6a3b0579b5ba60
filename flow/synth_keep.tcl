# ============================================================================
# synth_keep.tcl    Registers that synthesis must not merge
# ============================================================================

# Mask pin registers of the coefficient buffers, one per pin
set mask_registers {sram_1024x64*/w:wmask_q %ci1:+$dff[Q] sram_1024x64*/t:$dff %i}
select -assert-count 192 {*}$mask_registers
setattr -set keep 1 {*}$mask_registers
