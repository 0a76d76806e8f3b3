# BACK END
# The tree builder spends skew on data paths unless a limit bounds it. At 0.2 ns the registers
# at the ports stay near their mean clock arrival, which the port budgets count from.
PNR_BACKEND_SETTINGS := CTS_ARGS="-max_skew 0.2"
