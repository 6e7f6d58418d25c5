../epd_slice/epd_slice_typ.lib