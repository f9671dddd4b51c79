// Schedule depth, 256 words
`ifndef BLFF_SCHEDULE_SVH
`define BLFF_SCHEDULE_SVH

`define BLFF_SCHEDULE_WORDS 256
`define BLFF_SCHEDULE_SRAM blff_sram_256x32

`endif
