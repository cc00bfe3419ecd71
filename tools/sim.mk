# Simulation recipes for the project's own checks
