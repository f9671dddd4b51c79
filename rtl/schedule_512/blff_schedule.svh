// Schedule depth, 512 words
`ifndef BLFF_SCHEDULE_SVH
`define BLFF_SCHEDULE_SVH

`define BLFF_SCHEDULE_WORDS 512
`define BLFF_SCHEDULE_SRAM blff_sram_512x32

`endif
