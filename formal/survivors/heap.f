hpt_pkg.sv
top_heap.sv
hpt_regfile_64x64.sv
hpt_regfile_32x46.sv
fakeregfile_64x64.sv
fakeregfile_32x46.sv
mutant.sv
heap_miter.sv
