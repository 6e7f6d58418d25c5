../epd_slice/epd_slice.lef