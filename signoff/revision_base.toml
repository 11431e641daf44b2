# the base is built from RTL and has no start database
