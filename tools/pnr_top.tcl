# The router's repair otherwise buffers every net into or over a hardened block for crosstalk,
# which no limit of the design asks for. On the top that took about 10,500 buffers at global
# route and crowded the channels under the partitions. The setting is kept in the database.
set_signoff_parts -noise_cures 0
