# Own checks of the rectangular derivative
