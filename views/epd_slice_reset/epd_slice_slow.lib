../epd_slice/epd_slice_slow.lib