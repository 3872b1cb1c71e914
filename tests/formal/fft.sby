# mutant 110 against fft32_real, run from the project's root
[tasks]
bmc miter
prove miter
cover miter
split

[options]
bmc: mode bmc
bmc: depth 30
prove: mode prove
cover: mode cover
cover: depth 60
split: mode prove
timeout 1800

[engines]
bmc: abc scorr; bmc3
prove: abc scorr; pdr
cover: smtbmc yices
split: abc scorr; pdr

[script]
miter: read_slang --top fft_miter --compat vcs --ignore-timing brx_pkg.sv fft_sdf_stage.sv fft_twiddle.sv fft_real_split.sv fft32_real.sv fft32_real_mutant.sv fft_miter.sv
split: read_slang --top split_miter --compat vcs --ignore-timing brx_pkg.sv fft_real_split.sv split_miter.sv
chformal -remove a:src=*fft32_real* a:src=*fft_sdf_stage* a:src=*fft_twiddle* a:src=*fft_real_split*
miter: prep -top fft_miter
split: prep -top split_miter
memory_map
opt -fast
setundef -zero -init

[files]
rtl/brx_pkg.sv
rtl/fft_real_split.sv
miter: rtl/fft_sdf_stage.sv
miter: rtl/fft_twiddle.sv
miter: rtl/fft32_real.sv
miter: build/formal/fft/fft32_real_mutant.sv
miter: tests/formal/fft_miter.sv
split: tests/formal/split_miter.sv
