# mutant 93 against lms_equalizer, run from the project's root
[tasks]
facts
bmc miter
prove miter
cover miter

[options]
facts: mode prove
bmc: mode bmc
bmc: depth 30
prove: mode prove
cover: mode cover
cover: depth 30
timeout 1800

[engines]
facts: abc pdr
bmc: abc scorr; bmc3
prove: abc scorr; pdr
cover: smtbmc yices

[script]
facts: read_slang --top equalizer_facts --compat vcs --ignore-timing brx_pkg.sv eq_cmul.sv qam_slicer.sv lms_equalizer.sv equalizer_facts.sv
miter: read_slang --top equalizer_miter --compat vcs --ignore-timing brx_pkg.sv eq_cmul.sv qam_slicer.sv lms_equalizer.sv lms_equalizer_mutant.sv equalizer_miter.sv
chformal -remove a:src=*lms_equalizer*
facts: prep -top equalizer_facts
miter: prep -top equalizer_miter
memory_map
opt -fast
setundef -zero -init

[files]
rtl/brx_pkg.sv
rtl/eq_cmul.sv
rtl/qam_slicer.sv
rtl/lms_equalizer.sv
facts: tests/formal/equalizer_facts.sv
miter: build/formal/equalizer/lms_equalizer_mutant.sv
miter: tests/formal/equalizer_miter.sv
