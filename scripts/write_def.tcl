# Write a stage's DEF for the layout picture
read_db $::env(RTM_DB)
write_def $::env(RTM_DEF)
