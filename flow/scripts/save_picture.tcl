# layout picture of a saved database, for the run records
read_db $::env(PICTURE_ODB)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
