# Hand-off views of the rectangular derivative, built by 'make views-rect'; the manifest holds the digests of the large ones
[[rebuilt]]
committed = "$views/mangerite.lef"
built = "$views_built/mangerite.lef"

[[rebuilt]]
committed = "$views/mangerite_slow_1p08V_125C.lib"
built = "$views_built/mangerite_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "$views/mangerite_typ_1p20V_25C.lib"
built = "$views_built/mangerite_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "$views/mangerite_fast_1p32V_m40C.lib"
built = "$views_built/mangerite_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "$views/mangerite_shift_slow_1p08V_125C.lib"
built = "$views_built/mangerite_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "$views/mangerite_shift_typ_1p20V_25C.lib"
built = "$views_built/mangerite_shift_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "$views/mangerite_shift_fast_1p32V_m40C.lib"
built = "$views_built/mangerite_shift_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "$views/constraints/mangerite_rect_func_block.sdc"
built = "$views_built/constraints/mangerite_rect_func_block.sdc"

[[rebuilt]]
committed = "$views/constraints/mangerite_rect_shift_block.sdc"
built = "$views_built/constraints/mangerite_rect_shift_block.sdc"

[[rebuilt]]
committed = "$views/mangerite_rect.pins"
built = "$views_built/mangerite_rect.pins"

[[rebuilt]]
committed = "$views/MANIFEST.sha256"
built = "$views_built/MANIFEST.sha256"
