read_db $::env(RDS_ODB)

# The routed layout without the supply mesh
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(RDS_PICTURE)
