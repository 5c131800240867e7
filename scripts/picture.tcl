# A picture of a stage's database: PICTURE_DB to PICTURE_PNG, without the
# supply nets, so that macros, pins and cells show.
read_db $::env(PICTURE_DB)
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
