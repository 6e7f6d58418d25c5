../epd_slice/epd_slice_fast.lib