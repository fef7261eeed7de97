# Finfoot-SSC reference model
