# Repair settings of the top

# Leave out the router's buffering of nets into or over the tiles against
# noise from their neighbours, which no sign-off limit asks for. The setting
# is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
