/* Written by tests/cases/eco/make_eco_cases.py */
library (eco_case) {
  cell (AOI22x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI22xp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI22xp5_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI211x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI211xp5_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI31xp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI31xp67_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OAI22x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OAI22xp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OAI22xp5_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OAI211xp5_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OAI31xp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OAI31xp67_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (A2O1A1Ixp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (O2A1O1Ixp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (O2A1O1Ixp5_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI221x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (E) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AO22x1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (INVxp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
}
