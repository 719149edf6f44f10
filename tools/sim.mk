# The project's own simulations run in Poppy.
export SIMULATOR = poppy sim --threads 4
