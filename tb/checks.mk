# own simulations beside the bench
