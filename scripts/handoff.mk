# Hand-off views of the engine
