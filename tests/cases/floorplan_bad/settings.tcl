set max_layer M8
