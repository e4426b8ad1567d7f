82dd414f9a93d39d0a2e8aab1e81e3dea6139e09815a4835e1ffb6bd196ed51c  eca_port/6_final.odb
c2f56f41fd299e5d37eeef308d45d22d800d6b6cf896cccd7f257e82991d6cd5  eca_port/6_final.gds
53c103591fc9133bb93fa4177581b4de0cf0e2a6109966a23231e05d38861f78  eca_port/eca_port.lef
2eefbb7c44d7750c5ec3ca8fb013061fe9b9c0b6fc5296d304020cae118fcc12  eca_port/eca_port_slow.lib
afb088e41607b872a2cceeb621b54531f115712dd2d178906fd847051773cb9f  eca_port/eca_port_typ.lib
a27f32cae5a68cb69250955a4559305e4553bb3867da5bfb809e2701bdc8903e  eca_port/eca_port_fast.lib
51a604782c54c573568b38969943c6406be8ca38222c2640ae92751b68455b00  eca/6_final.odb
