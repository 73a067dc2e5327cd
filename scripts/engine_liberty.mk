# Engine Liberty models against flat extracted timing
