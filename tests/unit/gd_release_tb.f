rtl/gd_crc32.sv
rtl/gd_rel_scheduler.sv
rtl/gd_rel_reader.sv
rtl/gd_rel_aligner.sv
rtl/gd_rel_skid.sv
rtl/gd_release.sv
tests/unit/gd_release_tb.sv
