# ============================================================================
# picker.sby : k-induction of picker_miter.sv (eco/proof), run by eco/proof.mk
# ============================================================================
[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang ge_pkg.sv read_picker_ref.sv read_picker_eco.sv picker_miter.sv --top picker_miter
prep -top picker_miter

[files]
ge_pkg.sv
read_picker_ref.sv
read_picker_eco.sv
picker_miter.sv
